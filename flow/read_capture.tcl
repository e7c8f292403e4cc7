# SRAM read capture regions

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set row_height 3.78
set halo_y 7.56
set fill 0.25

# Find the capture cells behind each read data pin
# A read leaves well under a nanosecond at the slow corner, so the flop that takes a bit must sit at
# its pin. A bit is followed along nets of one load, through any buffers and inverters and at most
# two other gates (the accumulator's select), to the D pin of a flop. That flop and the gates on the
# way go into a region along the macro's pin edge, and each keeps its pin's x for the placement.
set captured 0
set boxes {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set members {}
    set pins {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        lappend pins [$iterm getBBox]
        set net [$iterm getNet]
        set chain {}
        set gates 0
        while {$net ne "NULL"} {
            set sinks [lmap sink [$net getITerms] {
                if {![$sink isInputSignal]} continue
                set sink
            }]
            if {[llength $sinks] != 1} break
            set sink [lindex $sinks 0]
            set inst [$sink getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
                if {[[$sink getMTerm] getName] eq "D"} {
                    lappend chain $inst
                    lappend members {*}$chain
                    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
                    foreach cell $chain { odb::dbIntProperty_create $cell read_capture_x $pin_x }
                }
                break
            }
            if {![regexp {_(buf|inv)_\d+$} [$master getName]] && [incr gates] > 2} break
            set outputs [lmap term [$inst getITerms] {
                if {![$term isOutputSignal]} continue
                set term
            }]
            if {[llength $outputs] != 1} break
            lappend chain $inst
            set net [[lindex $outputs 0] getNet]
        }
    }
    if {$members eq {}} continue

    # Size the box to the members' area along the span of the read data pins
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set box [$macro getBBox]
    set x0 [expr {max([$box xMin], [tcl::mathfunc::min {*}[lmap pin $pins {$pin xMin}]]) / double($dbu)}]
    set x1 [expr {min([$box xMax], [tcl::mathfunc::max {*}[lmap pin $pins {$pin xMax}]]) / double($dbu)}]
    set depth [expr {max(2, ceil($area / ($x1 - $x0) / $fill / $row_height)) * $row_height}]

    # Put the box on the side that holds the pins, on whole rows past the rows' halo
    # The placer loses a row that the box cuts, and the macro's height is no whole number of rows.
    set pin_y [tcl::mathfunc::min {*}[lmap pin $pins {$pin yMin}]]
    if {$pin_y < ([$box yMin] + [$box yMax]) / 2} {
        set edge [expr {[$box yMin] / double($dbu) - $halo_y}]
        set y1 [expr {$core_y0 + floor(($edge - $core_y0) / $row_height) * $row_height}]
        set y0 [expr {$y1 - $depth}]
    } else {
        set edge [expr {[$box yMax] / double($dbu) + $halo_y}]
        set y0 [expr {$core_y0 + ceil(($edge - $core_y0) / $row_height) * $row_height}]
        set y1 [expr {$y0 + $depth}]
    }

    # Make the region and its group
    set name "read_capture_[lindex [split [$macro getName] ./] 0]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    set corners [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    odb::dbBox_create $region {*}$corners
    lappend boxes $corners
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    puts [format "read capture: %-26s %4d cells, %6.0f um2 in %.1f %.1f %.1f %.1f" \
        $name [llength $members] $area $x0 $y0 $x1 $y1]
    incr captured [llength $members]
}
if {$captured == 0} { error "read capture: no flop found behind an SRAM's read data" }

# Open the channel blockages over the boxes
# Each blockage stays only above and below the boxes that it crosses.
foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    set cut {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 <= [$area xMin] || $x0 >= [$area xMax] || $y1 <= [$area yMin] || $y0 >= [$area yMax]} continue
        set cut [expr {$cut eq {} ? [list $y0 $y1] : [list [expr {min([lindex $cut 0], $y0)}] [expr {max([lindex $cut 1], $y1)}]]}]
    }
    if {$cut eq {}} continue
    set x0 [expr {[$area xMin] / double($dbu)}]
    set x1 [expr {[$area xMax] / double($dbu)}]
    set pieces [list [list [$area yMin] [lindex $cut 0]] [list [lindex $cut 1] [$area yMax]]]
    odb::dbBlockage_destroy $blockage
    foreach piece $pieces {
        lassign $piece y0 y1
        if {$y1 <= $y0} continue
        create_blockage -region [list $x0 [expr {$y0 / double($dbu)}] $x1 [expr {$y1 / double($dbu)}]]
    }
    puts [format "read capture: channel blockage opened from %.1f to %.1f um" \
        [expr {[lindex $cut 0] / double($dbu)}] [expr {[lindex $cut 1] / double($dbu)}]]
}
