# SRAM rows

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set center_x [expr {($core_x0 + $core_x1) / 2}]
set site_width 0.48
set row_height 3.78

# Row plan, west to east
# Every SRAM pin lies on the macro's bottom edge. R0 faces the northern rows' pins south and MX
# faces the southern rows' pins north, so all of them face the center band or a channel.
set rows {
    north_edge  R0 {u_pcode u_dcode u_state}
    north_inner R0 {u_smp1_lo u_smp1_hi u_acc1}
    south_inner MX {u_smp0_lo u_smp0_hi u_acc0}
    south_edge  MX {u_ovl u_sym}
}
set channel 80.0
set gap 140.0
set spacing 9.6
set end_clearance 19.2

# Find the SRAMs by their wrapper instances
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^(u_\w+)[./]u_macro$} [$inst getName] -> wrapper]} {
        error "macro [$inst getName] is not inside an SRAM wrapper"
    }
    dict set srams $wrapper $inst
}
set master [[dict get $srams u_pcode] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

proc snap {value step origin {mode round}} {
    set steps [expr {($value - $origin) / $step}]
    set steps [expr {$mode eq "floor" ? floor($steps) : $mode eq "ceil" ? ceil($steps) : round($steps)}]
    expr {$origin + $steps * $step}
}

# Stack the rows from the core's edges
dict set row_y north_edge [snap [expr {$core_y1 - $height}] $row_height $core_y0 floor]
dict set row_y north_inner [snap [expr {[dict get $row_y north_edge] - $channel - $height}] $row_height $core_y0 floor]
dict set row_y south_edge $core_y0
dict set row_y south_inner [snap [expr {$core_y0 + $height + $channel}] $row_height $core_y0 ceil]

# Place each row around its feed-through gap
# The first half of a row stands west of its gap, which is held as near the die's center as the core allows.
foreach {row orient names} $rows {
    set count [llength $names]
    set west [expr {($count + 1) / 2}]
    set east [expr {$count - $west}]
    set lowest [expr {$core_x0 + $end_clearance + $west * $width + ($west - 1) * $spacing + $gap / 2}]
    set highest [expr {$core_x1 - $end_clearance - $east * $width - ($east - 1) * $spacing - $gap / 2}]
    if {$lowest > $highest} {
        error "row $row does not fit the core: [format %.1f [expr {$lowest - $highest}]] um short"
    }
    set gap_center [expr {min(max($center_x, $lowest), $highest)}]
    set gap_x0 [snap [expr {$gap_center - $gap / 2}] $site_width $core_x0]
    set gap_x1 [expr {$gap_x0 + $gap}]
    set y [dict get $row_y $row]

    set places {}
    for {set i 0} {$i < $west} {incr i} {
        lappend places [expr {$gap_x0 - ($west - $i) * $width - ($west - 1 - $i) * $spacing}]
    }
    for {set i 0} {$i < $east} {incr i} {
        lappend places [expr {$gap_x1 + $i * ($width + $spacing)}]
    }
    foreach name $names x $places {
        set inst [dict get $srams $name]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        puts [format "macro %-10s %-12s %s at %.2f %.2f" $name $row $orient $x $y]
    }
    dict set row_span $row [list [lindex $places 0] [expr {[lindex $places end] + $width}]]

    # Keep the gap open for the north-south trunks
    # The detailed placer treats a density-limited blockage as a full one, so the gap is kept
    # free of cells from the start rather than emptied by the legalizer.
    create_blockage -region [list $gap_x0 $y $gap_x1 [expr {$y + $height}]]
}

# Keep the channels between edge and inner rows for wiring
# Read-data flops belong at the pins there and get regions of their own. Any other cell would jam
# the readers' wiring, and the detailed placer treats a density limit as a full blockage anyway.
foreach {edge inner} {north_edge north_inner south_edge south_inner} {
    lassign [dict get $row_span $edge] x0 x1
    lassign [dict get $row_span $inner] inner_x0 inner_x1
    set x0 [expr {min($x0, $inner_x0)}]
    set x1 [expr {max($x1, $inner_x1)}]
    if {$edge eq "north_edge"} {
        set y0 [expr {[dict get $row_y north_inner] + $height}]
        set y1 [dict get $row_y north_edge]
    } else {
        set y0 [expr {$core_y0 + $height}]
        set y1 [dict get $row_y south_inner]
    }
    create_blockage -region [list $x0 $y0 $x1 $y1]
}

# Put the root clock gates at the die's center
# The clock enters at the south edge's center, and the tree is rooted next to these gates.
set center_y [expr {([dict get $row_y south_inner] + $height + [dict get $row_y north_inner]) / 2}]
set x [snap $center_x $site_width $core_x0]
set y [snap $center_y $row_height $core_y0]
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == round($y * $dbu)} { set site_row $row }
}
foreach name {u_engine0_gate u_engine1_gate u_loop_gate} {
    set gates [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] "^${name}\[./\]"]
    if {[llength $gates] != 1} { error "expected one clock gate cell in $name, found [llength $gates]" }
    set inst [$block findInst [lindex $gates 0]]
    $inst setOrient [$site_row getOrient]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "clock gate %s at %.2f %.2f" [$inst getName] $x $y]
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
}
