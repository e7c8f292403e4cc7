# Power of a layout on one run's activity

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set corner typ_1p20V_25C

proc fail {reason} {
    puts "power: error: $reason"
    exit 1
}

foreach name {LAYOUT_DEF ACTIVITY ACTIVITY_SCOPE POWER_RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [list $::env(LAYOUT_DEF) $::env(ACTIVITY)] {
    if {![file exists $file]} { fail "no file $file" }
}

# Read the layout at the typical corner
puts "power: reading $::env(LAYOUT_DEF) at $corner"
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $platform/lib/${sram}_$corner.lib
read_def $::env(LAYOUT_DEF)
set mode func
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Read or estimate the parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} { fail "no file $::env(SPEF)" }
    puts "power: reading parasitics from $::env(SPEF)"
    read_spef $::env(SPEF)
    set parasitics "extracted, $::env(SPEF)"
} else {
    puts "power: no SPEF given, estimating parasitics from the placement"
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# Read the activity
# The simulator dumps each cell's ports under the cell's instance, which is what read_vcd
# matches pins by; the block's own nets alone would annotate only its ports.
puts "power: reading $::env(ACTIVITY) under $::env(ACTIVITY_SCOPE)"
read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
report_activity_annotation > $::env(POWER_RESULT).annotation
report_power -digits 5 > $::env(POWER_RESULT).report
report_power -digits 5

# Report every instance, for the power of each unit
report_power -instances [get_cells *] -digits 7 > $::env(POWER_RESULT).instances

# Pick the groups out of the report
set text [read [set channel [open $::env(POWER_RESULT).report]]][close $channel]
set result [open $::env(POWER_RESULT) w]
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
        fail "the power report has no $group line"
    }
    puts $result "[string tolower $group] $total"
}
puts $result "parasitics $parasitics"
close $result
puts "power: wrote $::env(POWER_RESULT)"
