# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Scan twin of each flop
set twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no net scan_en" }

# Swap every flop, keeping its name and connections
# The library's flops and scan flops share no footprint, so each flop is rebuilt on its scan twin.
# Until the chains are stitched, each scan input takes the flop's own output, so shifting holds it.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $twins $name]} continue
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $twins $name]] $inst_name]
    dict for {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
    if {![dict exists $connections Q]} {
        dict set connections Q [odb::dbNet_create $block "${inst_name}_scan_q"]
        [$scan_flop findITerm Q] connect [dict get $connections Q]
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect [dict get $connections Q]
    incr swapped
}
puts "scan: swapped $swapped flops"

# Open every clock gate by scan_en
# Gates that synthesis inferred have their test enable tied low.
set gates [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set inst
}]
set opened 0
foreach inst $gates {
    set test_enable [$inst findITerm SCE]
    if {[$test_enable getNet] eq $scan_enable} continue
    set tie [$test_enable getNet]
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
    }
}
puts "scan: tied $opened clock gate test enables to scan_en"

# Report what stayed unswapped
set left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {![string match sg13g2_sdf* [$master getName]] && [$master getName] ne "sg13g2_slgcp_1"} {
        puts "scan: not swapped [$inst getName] ([$master getName])"
        incr left
    }
}
if {$left} { error "scan: $left sequential cells have no scan twin" }

# Read the constraints again
# The swap replaces each flop by a new instance of the same name, and exceptions that name flops
# lose them with the old instances, so the flow's constraints are read once more.
read_sdc $::env(PROJECT_SDC)
puts "scan: constraints read again"
