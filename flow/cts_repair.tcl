# Timing repair behind the clock tree

# Bring the capture flops' leaf buffers to them
# The tree builder leaves some leaf buffers of the SRAM read capture flops beyond the next SRAM
# row, and their wires of about 1 mm gave 200 ps of clock slew at the typical corner. A leaf
# buffer whose sinks all stand in one capture region goes to their middle, inside the region.
set block [ord::get_db_block]
set moved 0
set seen {}
foreach region [$block getRegions] {
    if {![string match read_capture_* [$region getName]]} continue
    set box [lindex [$region getBoundaries] 0]
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            set clock [$inst findITerm CLK]
            if {$clock eq "NULL"} continue
            set net [$clock getNet]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            set driver ""
            set sinks {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend sinks [$iterm getInst] }
            }
            if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
            if {[llength [lsearch -all -inline -not -exact [lmap sink $sinks {$sink getGroup}] $group]]} continue
            set x 0
            set y 0
            foreach sink $sinks {
                lassign [$sink getLocation] sink_x sink_y
                incr x $sink_x
                incr y $sink_y
            }
            set x [expr {min(max($x / [llength $sinks], [$box xMin]), [$box xMax] - [[$driver getMaster] getWidth])}]
            set y [expr {min(max($y / [llength $sinks], [$box yMin]), [$box yMax] - [[$driver getMaster] getHeight])}]
            $driver setLocation $x $y
            incr moved
        }
    }
}
puts "clock tree: moved $moved leaf buffers into the read capture regions"

# Read the constraints again
# With the tree built, port budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
puts "clock tree: constraints read again"

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the tree
report_clock_skew
report_worst_slack -max
report_worst_slack -min
