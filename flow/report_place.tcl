# Placement report

source $::env(FLOW_HOME)/scripts/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Count cells and area
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $::env(PLACE_REPORT) w]
proc line {channel text} { puts $channel $text; puts $text }
line $report [format "%-30s %12d" "standard cells" $cells]
line $report [format "%-30s %12.0f um2" "standard cell area" $cell_area]
line $report [format "%-30s %12.0f um2" "SRAM area" $macro_area]
line $report [format "%-30s %12.1f %%" "utilization of the core" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Time each corner
foreach corner {slow fast} {
    line $report [format "%-30s %12.3f ns" "setup WNS, $corner" [worst_slack -max -corner $corner]]
    line $report [format "%-30s %12.3f ns" "setup TNS, $corner" [total_negative_slack -max -corner $corner]]
    line $report [format "%-30s %12.3f ns" "hold WNS, $corner" [worst_slack -min -corner $corner]]
}

report_checks -path_delay max -corner slow -group_path_count 5 -format end > $::env(PLACE_PATHS)
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $::env(PLACE_PATHS)

# Walk the scan enable tree
# Inverters count as tree cells, as repair builds with them. Each buffer of the planned tree holds
# its planned place, from which legalization moved it.
set sink_count [llength [get_pins -quiet */SCE]]
set front [list [[$block findBTerm scan_en] getNet]]
set depth 0
set cells 0
set largest 0
set move 0.0
set depths {}
set strays {}
while {[llength $front]} {
    set next {}
    foreach net $front {
        set fanout 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr fanout
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
                incr cells
                lappend next [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
                set planned_x [odb::dbIntProperty_find $inst scan_enable_x]
                set planned_y [odb::dbIntProperty_find $inst scan_enable_y]
                if {$planned_x ne "NULL" && $planned_y ne "NULL"} {
                    lassign [$inst getLocation] x y
                    set distance [expr {abs($x - [$planned_x getValue]) + abs($y - [$planned_y getValue])}]
                    set move [expr {max($move, $distance / double($dbu))}]
                }
            } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
                lappend depths $depth
            } else {
                lappend strays "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        set largest [expr {max($largest, $fanout)}]
    }
    set front $next
    incr depth
}
set shallowest [expr {[llength $depths] ? [tcl::mathfunc::min {*}$depths] : 0}]
set deepest [expr {[llength $depths] ? [tcl::mathfunc::max {*}$depths] : 0}]
line $report [format "%-30s %12s" "scan_en tree depth" "$shallowest to $deepest"]
line $report [format "%-30s %12d" "scan_en tree cells" $cells]
line $report [format "%-30s %12d" "scan_en tree largest fanout" $largest]
line $report [format "%-30s %12.1f um" "scan_en tree largest move" $move]

# Time scan_en at the shift clock
# The shift constraints hold scan_en at 1, so it is released here to time its own paths. Paths to
# the port_clk flops fall under the crossing bound of 8 ns (group "path delay"), which the shift
# budget of 10 ns at scan_en exceeds on its own, so that group fails in this view.
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        with_output_to_variable text [list report_checks -from [get_ports scan_en] -path_delay $delay \
            -corner $corner -format end]
        set group ""
        set slacks {}
        foreach text_line [split $text \n] {
            if {[regexp {group (.+)$} $text_line -> group]} continue
            if {[regexp {\s([-0-9.]+) \((MET|VIOLATED)\)} $text_line -> slack]} { dict set slacks $group $slack }
        }
        if {![dict size $slacks]} { error "place report: no $check path from scan_en at the $corner corner" }
        dict for {group slack} $slacks {
            line $report [format "%-30s %12.3f ns" "scan_en $check $corner, $group" $slack]
        }
    }
}
close $report

# Check the tree
set faults {}
if {[llength $depths] != $sink_count} { lappend faults "the tree reaches [llength $depths] of $sink_count SCE pins" }
if {$shallowest != $deepest} { lappend faults "its sinks lie $shallowest to $deepest levels deep" }
if {$largest > 8} { lappend faults "a buffer drives $largest pins, over the fanout limit of 8" }
if {[llength $strays]} { lappend faults "it drives [llength $strays] other pins, such as [lrange $strays 0 2]" }
if {[llength $faults]} { error "place report: scan_en tree: [join $faults {; }]" }
