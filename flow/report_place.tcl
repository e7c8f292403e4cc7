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
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format end > $::env(PLACE_PATHS)
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $::env(PLACE_PATHS)
