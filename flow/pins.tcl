# Pin placement by edge

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set clearance 10.0

# Ports of each edge
set sides {
    left   {ant*}
    right  {dump_*}
    top    {port_*}
    bottom {clk rst_n scan_*}
}

# Free spans between macros
# Returns the spans of lo..hi, in database units, that none of the macros covers along the axis.
proc free_spans {lo hi macros axis} {
    set spans {}
    foreach macro $macros {
        set box [$macro getBBox]
        if {$axis eq "x"} {
            lappend spans [list [$box xMin] [$box xMax]]
        } else {
            lappend spans [list [$box yMin] [$box yMax]]
        }
    }
    set free {}
    set at $lo
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span from to
        if {$from > $at} { lappend free [list $at $from] }
        set at [expr {max($at, $to)}]
    }
    if {$at < $hi} { lappend free [list $at $hi] }
    return $free
}

# Macros of the edge rows
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else { continue } }]
set top [tcl::mathfunc::max {*}[lmap m $macros {[$m getBBox] yMax}]]
set bottom [tcl::mathfunc::min {*}[lmap m $macros {[$m getBBox] yMin}]]
set north [lmap m $macros { if {[[$m getBBox] yMax] == $top} { set m } else { continue } }]
set south [lmap m $macros { if {[[$m getBBox] yMin] == $bottom} { set m } else { continue } }]

# Take the free span of an edge row nearest the die's center
proc center_span {spans center dbu} {
    set best {}
    foreach span $spans {
        lassign $span from to
        set mid [expr {($from + $to) / 2.0 / $dbu}]
        if {$best eq "" || abs($mid - $center) < $best_distance} {
            set best $span
            set best_distance [expr {abs($mid - $center)}]
        }
    }
    return $best
}
dict set region top [center_span [free_spans [$core xMin] [$core xMax] $north x] $center_x $dbu]
dict set region bottom [center_span [free_spans [$core xMin] [$core xMax] $south x] $center_x $dbu]

# Take the center band for the west and east edges
set band {}
foreach span [free_spans [$core yMin] [$core yMax] $macros y] {
    if {$band eq "" || [lindex $span 1] - [lindex $span 0] > [lindex $band 1] - [lindex $band 0]} {
        set band $span
    }
}
dict set region left $band
dict set region right $band

# Constrain the pins
set assigned {}
dict for {side patterns} $sides {
    lassign [dict get $region $side] from to
    set from [expr {$from / double($dbu) + $clearance}]
    set to [expr {$to / double($dbu) - $clearance}]
    set names {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    puts [format "pins: %-6s %3d pins within %.1f to %.1f um" $side [llength $names] $from $to]
    set_io_pin_constraint -pin_names $names -region $side:$from-$to
    lappend assigned {*}$names
}

# Fail on a port that has no edge
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $assigned} { error "pins: port [$bterm getName] has no edge" }
}
