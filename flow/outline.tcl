# Die outline from the netlist's area
#
# Reads NETLIST and writes OUTLINE_MK and OUTLINE_REPORT (environment).

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

# Outline targets
set utilization 0.56
set aspect 1.6
set margin_x 10.08
set margin_y 11.34
set site_width 0.48
set row_height 3.78

# Read the netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design ajuga_trk

# Sum the placed area
# Flops count at the size of their scan twin, because the swap after the floorplan puts those in.
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set scan_twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
                sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set twin [$db findMaster [dict get $scan_twins $name]]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        incr flops
    }
    set scan_area [expr {$scan_area + $area}]
}
set placed_area [expr {$scan_area + $macro_area}]

# Solve for the die
# The core is the die less its margins, and holds the placed area at the starting utilization.
set core_target [expr {$placed_area / $utilization}]
set a $aspect
set b [expr {-2.0 * ($aspect * $margin_y + $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_width [expr {ceil(($aspect * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {ceil(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_area [expr {$die_width * $die_height}]
set core_area [expr {$core_width * $core_height}]

# Write the settings
set out [open $::env(OUTLINE_MK) w]
puts $out "# Derived from the netlist's area by flow/outline.tcl"
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
close $out

# Write the derivation
set lines {}
lappend lines [format "%-34s %12d" "standard cells" $cells]
lappend lines [format "%-34s %12d" "flops swapped for scan" $flops]
lappend lines [format "%-34s %12d" "SRAMs" $macros]
lappend lines [format "%-34s %12.0f um2" "cell area as synthesized" $cell_area]
lappend lines [format "%-34s %12.0f um2" "cell area with scan flops" $scan_area]
lappend lines [format "%-34s %12.0f um2" "SRAM area" $macro_area]
lappend lines [format "%-34s %12.0f um2" "placed area" $placed_area]
lappend lines [format "%-34s %12.2f" "starting utilization" $utilization]
lappend lines [format "%-34s %12.0f um2" "core area, placed / utilization" $core_target]
lappend lines [format "%-34s %7.2f x %.2f um" "core, snapped to sites and rows" $core_width $core_height]
lappend lines [format "%-34s %7.2f x %.2f um" "die, with margins" $die_width $die_height]
lappend lines [format "%-34s %12.0f um2" "die area" $die_area]
lappend lines [format "%-34s %12.3f" "die aspect" [expr {$die_width / $die_height}]]
lappend lines [format "%-34s %12.1f %%" "utilization of the snapped core" [expr {100.0 * $placed_area / $core_area}]]
set out [open $::env(OUTLINE_REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
