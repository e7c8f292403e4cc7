# Utilization check

set layout [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "build/ajuga_trk/final.def"}]
set netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/ajuga_trk/synth/ajuga_trk.v"}]
set area_report [file join [file dirname $netlist] area.rpt]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set target 56.0
set tolerance 0.5

proc fail {reason} {
    puts "CHECK UTILIZATION FAIL: $reason"
    exit 1
}

foreach file [list $layout $netlist $area_report] {
    if {![file exists $file]} { fail "no file $file" }
}

# Read the layout
puts "utilization: reading $layout"
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
if {[catch {read_def $layout} message]} { fail "cannot read $layout: $message" }
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$layout holds no design" }
proc um {dbu} { ord::dbu_to_microns $dbu }
proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Count the synthesized netlist's cells
# Flops count at the size of their scan twin, as the outline counts them, because the swap
# after the floorplan puts those in.
set scan_twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
                sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
puts "utilization: reading $netlist"
set channel [open $netlist]
set counts [dict create]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+(\S+)\s*\(} $line -> master_name]} {
        dict incr counts $master_name
    }
}
close $channel
if {![dict size $counts]} { fail "no cell instances found in $netlist" }

set synth_cells 0
set synth_cell_area 0.0
set synth_scan_area 0.0
set synth_sram_area 0.0
dict for {name count} $counts {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { fail "$netlist uses $name, which no LEF holds" }
    set area [expr {$count * [master_area $master]}]
    if {[$master isBlock]} {
        set synth_sram_area [expr {$synth_sram_area + $area}]
        continue
    }
    incr synth_cells $count
    set synth_cell_area [expr {$synth_cell_area + $area}]
    if {[dict exists $scan_twins $name]} {
        set area [expr {$count * [master_area [$db findMaster [dict get $scan_twins $name]]]}]
    }
    set synth_scan_area [expr {$synth_scan_area + $area}]
}

# Compare with the synthesis report
# The report takes its areas from Liberty and the count above from LEF, which differ by a few
# hundred square microns in this kit, so a wide gap means the netlist was misread.
set text [read [set channel [open $area_report]]][close $channel]
if {![regexp -line {^area\s+([0-9.]+)} $text -> reported_area]} { fail "$area_report has no area line" }
set counted_area [expr {$synth_cell_area + $synth_sram_area}]
set gap [expr {abs($counted_area - $reported_area) / $reported_area}]
puts [format "utilization: synthesized cells and SRAMs %.0f um2 from LEF, %.0f um2 in %s" \
    $counted_area $reported_area $area_report]
if {$gap > 0.005} { fail [format "the netlist's area differs from %s by %.2f%%" $area_report [expr {100 * $gap}]] }

# Sum the layout's instances
set groups {cells fillers taps srams}
foreach group $groups {
    set group_area($group) 0.0
    set group_count($group) 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set group srams
    } elseif {[$master isFiller] || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
        set group fillers
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set group taps
    } else {
        set group cells
    }
    set group_area($group) [expr {$group_area($group) + [master_area $master]}]
    incr group_count($group)
}

# Report
set start [expr {100.0 * ($synth_scan_area + $synth_sram_area) / $core_area}]
set start_plain [expr {100.0 * $counted_area / $core_area}]
set final [expr {100.0 * ($group_area(cells) + $group_area(srams)) / $core_area}]
puts [format "%-44s %12.0f um2" "core area" $core_area]
puts [format "%-44s %12d" "synthesized cells" $synth_cells]
puts [format "%-44s %12.0f um2" "synthesized cell area" $synth_cell_area]
puts [format "%-44s %12.0f um2" "synthesized cell area with scan flops" $synth_scan_area]
puts [format "%-44s %12.0f um2" "SRAM area" $synth_sram_area]
puts [format "%-44s %12.1f %%" "starting utilization, as synthesized" $start_plain]
puts [format "%-44s %12.1f %%" "starting utilization, with scan flops" $start]
foreach group $groups {
    puts [format "%-44s %12d %12.0f um2 %6.1f %%" "layout $group" $group_count($group) $group_area($group) \
        [expr {100.0 * $group_area($group) / $core_area}]]
}
puts [format "%-44s %12.1f %%" "layout utilization, cells and SRAMs" $final]

if {abs($start - $target) > $tolerance} {
    fail [format "starting utilization %.2f%%, %.1f%% within %.1f points" $start $target $tolerance]
}
puts [format "CHECK UTILIZATION PASS: starting %.2f%%, layout %.1f%%" $start $final]
