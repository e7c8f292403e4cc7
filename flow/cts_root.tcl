# Clock root at the die center

set block [ord::get_db_block]
set db [ord::get_db]

# Find the three root gates
# They stand at the die's center from the floorplan, and every other sink of clk is spread over the
# die, so the tree is rooted next to them and the trunk from the south pin is one buffered wire.
set gates {}
foreach name {u_engine0_gate u_engine1_gate u_loop_gate} {
    set found [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] "^${name}\[./\]"]
    if {[llength $found] != 1} { error "clock root: expected one clock gate cell in $name, found [llength $found]" }
    lappend gates [$block findInst [lindex $found 0]]
}
set x 0
set y 0
foreach gate $gates {
    set box [$gate getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
}
set x [expr {$x / 3}]
set y [expr {$y / 3}]

# Move every sink of clk behind one root buffer
set port_net [$block findNet clk]
if {$port_net eq "NULL"} { error "clock root: no net clk" }
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
set moved 0
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    $iterm connect $root_net
    incr moved
}
set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clk_root_buffer]
[$root findITerm A] connect $port_net
[$root findITerm X] connect $root_net
$root setLocation $x $y
$root setPlacementStatus PLACED
puts [format "clock root: buffer at %.1f %.1f um drives %d sinks" \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $moved]

# Keep the root buffer through the tree's rebuild and repair
set_dont_touch [get_cells clk_root_buffer]

# Remove the read capture regions
# The regions keep other cells out of the channels at placement, and the capture cells stay where
# placement left them. The legalizer keeps every other cell out of a region of either type, so
# with the regions in place the tree's buffers for the channels between SRAM rows landed beyond
# the next row. Their wires round the row gave capture flops up to 250 ps of clock slew, made
# SRAM reads miss setup and brought sample port registers 0.67 ns after the mean arrival.
set removed 0
foreach region [$block getRegions] {
    if {![string match read_capture_* [$region getName]]} continue
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr removed
}
if {$removed == 0} { error "clock root: no read capture region found" }
puts "clock root: removed $removed read capture regions"
