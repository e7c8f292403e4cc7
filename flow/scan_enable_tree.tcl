# Scan enable tree

set block [ord::get_db_block]
set db [ord::get_db]

# Follow a net through buffers and inverters to its loads
# Returns the cells passed, each load as {iterm depth inversions}, and the largest fanout seen.
proc scan_enable_walk {net} {
    set cells {}
    set loads {}
    set largest 0
    set front [list [list $net 0 0]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net depth inversions
            set fanout 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                incr fanout
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
                    lappend loads [list $iterm $depth $inversions]
                    continue
                }
                lappend cells $inst
                set output [lindex [lmap term [$inst getITerms] {
                    if {![$term isOutputSignal]} continue
                    $term getNet
                }] 0]
                if {$output eq "" || $output eq "NULL"} { error "scan enable: [$inst getName] drives nothing" }
                lappend next [list $output [expr {$depth + 1}] [expr {$inversions + ($kind eq "inv")}]]
            }
            set largest [expr {max($largest, $fanout)}]
        }
        set front $next
    }
    list $cells $loads $largest
}

# Cut nodes {id x y} into clusters of at most limit by location
# Each cut halves the cluster count along the longer side, so every cluster but one is full.
proc scan_enable_clusters {nodes limit} {
    set count [llength $nodes]
    if {$count <= $limit} { return [list $nodes] }
    set xs [lmap node $nodes { lindex $node 1 }]
    set ys [lmap node $nodes { lindex $node 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $nodes]
    set cut [expr {($count + $limit - 1) / $limit / 2 * $limit}]
    concat [scan_enable_clusters [lrange $sorted 0 $cut-1] $limit] \
        [scan_enable_clusters [lrange $sorted $cut end] $limit]
}

# Collect the sinks
# Every scan flop's and clock gate's scan enable pin (SCE) must hang on scan_en, and nothing else.
set flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdfrbp*"]
set gates [get_cells -quiet -filter "is_clock_gate == 1"]
set sink_pins [get_pins -quiet -of_objects [concat $flops $gates] -filter "name == SCE"]
set sinks [lmap pin $sink_pins { sta::sta_to_db_pin $pin }]
if {![llength $sinks] || [llength $sinks] != [llength $flops] + [llength $gates]} {
    error "scan enable: [llength $sinks] SCE pins on [llength $flops] scan flops and [llength $gates] clock gates"
}
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan enable: no net on port scan_en" }
set port_net [$port getNet]

# Check the network that the tree replaces
# An inverted load or a load that is no sink would change the logic if the network were rebuilt.
lassign [scan_enable_walk $port_net] old_cells old_loads old_fanout
set sink_set {}
foreach iterm $sinks { dict set sink_set $iterm 1 }
set faults {}
foreach load $old_loads {
    lassign $load iterm depth inversions
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $sink_set $iterm]} { lappend faults "$name is no scan enable pin" }
    if {$inversions % 2} { lappend faults "$name takes scan_en inverted" }
}
if {[llength $old_loads] != [llength $sinks]} {
    lappend faults "scan_en reaches [llength $old_loads] pins, not [llength $sinks]"
}
if {[llength $faults]} { error "scan enable: [join [lrange $faults 0 9] {, }]" }
set old_depths [lmap load $old_loads { lindex $load 1 }]
puts [format "scan enable: replacing %d cells, sink depth %d to %d, largest fanout %d" [llength $old_cells] \
    [tcl::mathfunc::min {*}$old_depths] [tcl::mathfunc::max {*}$old_depths] $old_fanout]

# Remove the old network
foreach iterm $sinks { $iterm disconnect }
foreach inst $old_cells {
    set nets [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        $iterm getNet
    }]
    odb::dbInst_destroy $inst
    foreach net $nets { if {$net ne "NULL" && $net ne $port_net} { odb::dbNet_destroy $net } }
}

# Find the free sites of each row
# Macros and their halos have no rows. Hard blockages and the read capture regions are cut out.
set keep_out {}
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL" || [$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    foreach box [$region getBoundaries] { lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach area $keep_out {
        lassign $area x0 y0 x1 y1
        if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
        set spans [concat {*}[lmap span $spans {
            lassign $span from to
            if {$x1 <= $from || $x0 >= $to} { list $span } else {
                lmap piece [list [list $from $x0] [list $x1 $to]] {
                    if {[lindex $piece 1] <= [lindex $piece 0]} continue
                    set piece
                }
            }
        }]]
    }
    dict lappend rows [$box yMin] {*}[lmap span $spans { list {*}$span [$row getOrient] [[$row getSite] getWidth] }]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]

# Nearest free spot for a cell of the given width, as {x y orientation} in database units
proc scan_enable_spot {rows row_ys row_height x y width} {
    set first [expr {max(0, min([llength $row_ys] - 1, int(($y - [lindex $row_ys 0]) / $row_height)))}]
    set best ""
    set best_cost Inf
    for {set step 0} {$step < [llength $row_ys]} {incr step} {
        if {($step - 1) * $row_height > $best_cost} break
        foreach index [lsort -unique [list [expr {$first - $step}] [expr {$first + $step}]]] {
            if {$index < 0 || $index >= [llength $row_ys]} continue
            set row_y [lindex $row_ys $index]
            foreach span [dict get $rows $row_y] {
                lassign $span from to orient site
                if {$to - $from < $width} continue
                set spot_x [expr {min(max($x - $width / 2, $from), $to - $width)}]
                set spot_x [expr {$from + ($spot_x - $from) / $site * $site}]
                set cost [expr {abs($spot_x + $width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $spot_x $row_y $orient]
                }
            }
        }
    }
    if {$best eq ""} { error "scan enable: no free row near $x $y (database units)" }
    return $best
}

# Cluster each level by location
# The sinks are clustered first, then the buffers of each level, until one buffer at the pin can
# drive what is left. The fanout limit is the library's. Each buffer starts at the center of its
# cluster.
set fanout_limit 8
set nodes [lmap iterm $sinks {
    set box [[$iterm getInst] getBBox]
    list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}]
set levels {}
while {[llength $nodes] > $fanout_limit} {
    set level [lmap cluster [scan_enable_clusters $nodes $fanout_limit] {
        set x [expr {[tcl::mathop::+ {*}[lmap node $cluster { lindex $node 1 }]] / [llength $cluster]}]
        set y [expr {[tcl::mathop::+ {*}[lmap node $cluster { lindex $node 2 }]] / [llength $cluster]}]
        list [lmap node $cluster { lindex $node 0 }] $x $y
    }]
    lappend levels $level
    set index -1
    set nodes [lmap entry $level { list [incr index] {*}[lrange $entry 1 2] }]
}
set pin [$port getBBox]
lappend levels [list [list [lmap node $nodes { lindex $node 0 }] \
    [expr {([$pin xMin] + [$pin xMax]) / 2.0}] [expr {([$pin yMin] + [$pin yMax]) / 2.0}]]]
set depth [llength $levels]

# Even out the long hops near the pin
# Each inner buffer moves midway between its parent and the center of its children, in two rounds
# from the pin down. At the cluster centers the net of the buffer at the pin spans the die, with
# 3.9 ns of slew in run 20's placement. More rounds draw the whole tree toward the pin and
# lengthen the nets below.
set parents {}
for {set step 1} {$step < $depth} {incr step} {
    set index 0
    foreach entry [lindex $levels $step] {
        foreach child [lindex $entry 0] { dict set parents [expr {$step - 1}],$child $index }
        incr index
    }
}
for {set round 0} {$round < 2} {incr round} {
    for {set step [expr {$depth - 2}]} {$step > 0} {incr step -1} {
        set lower [lindex $levels $step-1]
        set upper [lindex $levels $step+1]
        set index -1
        lset levels $step [lmap entry [lindex $levels $step] {
            set children [lindex $entry 0]
            set x [expr {[tcl::mathop::+ {*}[lmap child $children { lindex $lower $child 1 }]] / [llength $children]}]
            set y [expr {[tcl::mathop::+ {*}[lmap child $children { lindex $lower $child 2 }]] / [llength $children]}]
            lassign [lindex $upper [dict get $parents $step,[incr index]]] - parent_x parent_y
            list $children [expr {($x + $parent_x) / 2}] [expr {($y + $parent_y) / 2}]
        }]
    }
}

# Build the levels from the sinks up
# Level 1 is the buffer at the pin. Each buffer keeps its planned place as a property, so that the
# placement report can tell how far legalization moved it.
set buffer_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set smallest [$db findMaster [lindex $buffer_cells 0]]
set width [$smallest getWidth]
set below $sinks
set tree {}
for {set step 0} {$step < $depth} {incr step} {
    set number [expr {$depth - $step}]
    set built {}
    set index 0
    foreach entry [lindex $levels $step] {
        lassign $entry children x y
        # Name the buffer and its output net apart, since a netlist can't give both one name
        set name "scan_en_tree_${number}_$index"
        set buffer [odb::dbInst_create $block $smallest $name]
        set net [odb::dbNet_create $block "scan_en_level_${number}_$index"]
        [$buffer findITerm X] connect $net
        foreach child $children {
            if {$step == 0} { $child connect $net } else { [[lindex $below $child] findITerm A] connect $net }
        }
        lassign [scan_enable_spot $rows $row_ys $row_height [expr {round($x)}] [expr {round($y)}] $width] \
            spot_x spot_y orient
        $buffer setOrient $orient
        $buffer setLocation $spot_x $spot_y
        $buffer setPlacementStatus PLACED
        odb::dbIntProperty_create $buffer scan_enable_x $spot_x
        odb::dbIntProperty_create $buffer scan_enable_y $spot_y
        lappend built $buffer
        dict lappend tree $number $buffer
        incr index
    }
    set below $built
}
[[lindex $below 0] findITerm A] connect $port_net

# Size each buffer for its load
# The leaves are sized first, so that each level sees the input load of the level below. A buffer
# grows until the slowest edge at its loads is within 0.5 ns, a fifth of the library's slew
# limit, or it is the largest.
set slew_aim 0.5
estimate_parasitics -placement
for {set pass 0} {$pass < [llength $buffer_cells]} {incr pass} {
    set grown 0
    foreach number [lsort -integer -decreasing [dict keys $tree]] {
        foreach buffer [dict get $tree $number] {
            set net [get_nets [[[$buffer findITerm X] getNet] getName]]
            set loads [get_pins -of_objects $net -filter "direction == input"]
            set slew [tcl::mathfunc::max {*}[lmap load $loads { get_property $load slew_max }]]
            set size [lsearch -exact $buffer_cells [[$buffer getMaster] getName]]
            if {$slew <= $slew_aim || $size == [llength $buffer_cells] - 1} continue
            replace_cell [$buffer getName] [lindex $buffer_cells $size+1]
            incr grown
        }
    }
    if {!$grown} break
}

# Keep the tree out of repair
set tree_nets [concat [list $port_net] [lmap buffer [concat {*}[dict values $tree]] { [$buffer findITerm X] getNet }]]
set_dont_touch [get_nets [lmap net $tree_nets { $net getName }]]
set_dont_touch [get_cells scan_en_tree_*]

# Check the tree
# Every sink must sit exactly the tree's depth below the pin, and no net may break its limits less
# the margins that repair keeps, since repair leaves these nets alone.
lassign [scan_enable_walk $port_net] cells loads largest
set faults {}
if {[llength $loads] != [llength $sinks]} { lappend faults "[llength $loads] loads on the tree, not [llength $sinks]" }
foreach load $loads {
    lassign $load iterm reached inversions
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $sink_set $iterm]} { lappend faults "$name is no scan enable pin" }
    if {$reached != $depth} { lappend faults "$name is $reached levels deep" }
}
if {$largest > $fanout_limit} { lappend faults "a fanout of $largest" }
set slew_share [expr {1.0 - ([info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0) / 100.0}]
set cap_share [expr {1.0 - ([info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 0) / 100.0}]
set worst_slew 0.0
set worst_load 0.0
foreach net $tree_nets {
    with_output_to_variable text [list report_check_types -max_slew -max_capacitance -net [get_nets [$net getName]]]
    set section ""
    set read {}
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance)} $line -> section]} continue
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(} $line -> where limit value]} continue
        dict set read $section 1
        if {$section eq "slew"} {
            set worst_slew [expr {max($worst_slew, $value)}]
            if {$value > $slew_share * $limit} {
                lappend faults "slew $value ns at $where, over [format %.2f [expr {$slew_share * $limit}]] ns"
            }
        } else {
            set worst_load [expr {max($worst_load, $value / $limit)}]
            if {$value > $cap_share * $limit} {
                lappend faults "load $value pF at $where, over [format %.3f [expr {$cap_share * $limit}]] pF"
            }
        }
    }
    if {[dict size $read] != 2} { lappend faults "no slew and load limits read on net [$net getName]" }
}
set counts [lmap number [lsort -integer [dict keys $tree]] { llength [dict get $tree $number] }]
puts [format "scan enable: %d sinks, %d levels of %s buffers, %d buffers, largest fanout %d" \
    [llength $loads] $depth [join $counts /] [llength $cells] $largest]
puts [format "scan enable: worst slew %.3f ns, largest load %.0f %% of its limit" $worst_slew \
    [expr {100 * $worst_load}]]
if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "scan enable: $fault" }
    error "scan enable: [llength $faults] faults in the tree"
}
