# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set ::scan_report [expr {[info exists ::env(SCAN_CHAIN_REPORT)] ? $::env(SCAN_CHAIN_REPORT) : "build/ajuga_trk/scan_chains.rpt"}]
set ::scan_chain_limit 1000

# Find the clock port behind a clock pin
# Buffers, inverters and clock gates are passed. An odd number of inverters marks the clock with a
# leading ~, so that falling-edge flops never share a chain with rising-edge ones.
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [expr {$inverted ? "~" : ""}][[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin; break } }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    return ""
}

# Order flops in snaking lanes
# The flops, as {inst x y} in microns, are cut into an even number of equal lanes by x. The lanes
# alternate upward and downward, so the order starts and ends at the bottom. The lane count
# trades the vertical runs (lanes times height) against the sideways hops within a lane
# (a third of its width per flop).
proc scan_snake {flops} {
    set xs [lmap flop $flops { lindex $flop 1 }]
    set ys [lmap flop $flops { lindex $flop 2 }]
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set count [llength $flops]
    set lanes [expr {max(2, 2 * round(sqrt($count * $width / (3.0 * $height)) / 2.0))}]
    set lanes [expr {max(1, min($lanes, 2 * ($count / 2)))}]
    set sorted [lsort -real -index 1 $flops]
    set order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set from [expr {$lane * $count / $lanes}]
        set to [expr {($lane + 1) * $count / $lanes - 1}]
        set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -real -index 2 $direction [lrange $sorted $from $to]]
    }
    return $order
}

# Collect the scan flops and their clocks
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set flops_by_clock {}
set untraced {}
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    incr flop_count
    set clock [scan_clock_root [$inst findITerm CLK]]
    if {$clock eq ""} { lappend untraced [$inst getName]; continue }
    set box [$inst getBBox]
    dict lappend flops_by_clock $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
if {[llength $untraced]} {
    error "scan: [llength $untraced] flops with no clock port behind their clock pin, such as [lrange $untraced 0 4]"
}
if {$flop_count == 0} { error "scan: no scan flops" }
dict for {clock flops} $flops_by_clock { puts "scan: [llength $flops] flops on $clock" }

# Find where each chain's ports stand
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
if {$chain_count < 2} { error "scan: found $chain_count scan_in ports, at least two are needed" }
set chain_x {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set x 0.0
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} { error "scan: no port $port" }
        set box [$bterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 4.0 / $dbu}]
    }
    dict set chain_x $chain $x
}

# Share the chains between the clocks
# The last chain takes port_clk, as the constraints expect, and every other chain takes clk.
set port_chain [expr {$chain_count - 1}]
foreach clock [dict keys $flops_by_clock] {
    if {$clock ni {clk port_clk}} { error "scan: flops on clock $clock, which has no chain" }
}
set core_chains [lsort -real -index 1 [lmap chain [lrange [dict keys $chain_x] 0 end-1] { list $chain [dict get $chain_x $chain] }]]
set core_chains [lmap entry $core_chains { lindex $entry 0 }]

# Cut the clk flops into strips of equal count
# The strips go west to east to the chains in the order of their ports along the edge.
set chains {}
if {[dict exists $flops_by_clock clk]} {
    set flops [lsort -real -index 1 [dict get $flops_by_clock clk]]
    set count [llength $flops]
    set strips [llength $core_chains]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set from [expr {$strip * $count / $strips}]
        set to [expr {($strip + 1) * $count / $strips - 1}]
        dict set chains [lindex $core_chains $strip] [list clk [scan_snake [lrange $flops $from $to]]]
    }
}
if {[dict exists $flops_by_clock port_clk]} {
    dict set chains $port_chain [list port_clk [scan_snake [dict get $flops_by_clock port_clk]]]
}

# Keep synchronizer first stages off the chain ends
# A first stage that drives scan_out would count as an unsynchronized crossing, so the last
# flop that is not a first stage is moved to the end.
set moved 0
dict for {chain entry} $chains {
    lassign $entry clock order
    set last [llength $order]
    while {$last > 0 && [string match *sync_stage1* [[lindex $order $last-1 0] getName]]} { incr last -1 }
    if {$last == 0} { error "scan: chain $chain holds only synchronizer first stages" }
    if {$last < [llength $order]} {
        set flop [lindex $order $last-1]
        set order [lreplace $order $last-1 $last-1]
        lappend order $flop
        dict set chains $chain [list $clock $order]
        incr moved
    }
}
puts "scan: moved a flop to the end of $moved chains, off a synchronizer first stage"

# Free the scan outputs from their tie cells
# A buffer of an earlier stitch goes too, so that the script can run again on its own output.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst getName] eq "scan_out_buffer_$chain"} {
            odb::dbInst_destroy $inst
        }
    }
}

# Stitch each chain
# Each scan_in enters through a buffer at its pin, as every port must. The last flop drives its
# scan_out through a buffer beside it, so that the wire to the south edge does not load the
# functional net of its Q.
set buffer_master [$db findMaster sg13g2_buf_2]
set core_bottom [[$block getCoreArea] yMin]
dict for {chain entry} $chains {
    lassign $entry clock order
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm X] connect $previous
    set pin [$port getBBox]
    $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] $core_bottom
    $buffer setPlacementStatus PLACED
    foreach flop $order {
        set inst [lindex $flop 0]
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $output connect $previous
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]
    $buffer setLocation {*}[[lindex $order end 0] getLocation]
    $buffer setPlacementStatus PLACED
}
puts "scan: stitched [dict size $chains] chains"

# Keep the port buffers through repair
# Repair removes buffers that it finds of no use to timing, and took one scan_in's away.
set_dont_touch [get_cells {scan_in_buffer_* scan_out_buffer_*}]

# Walk each chain back from its scan_out
# The walk follows the database, not the order above, and finds the chain's clocks, its length
# and its ends. It fails on a flop reached twice or left out, a mixed chain or a long one.
proc scan_previous {net} {
    if {$net eq "NULL"} { return [list none unconnected] }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdfrbp* $master]} { return [list flop $inst] }
        if {[string match sg13g2_buf_* $master]} { return [scan_previous [[$inst findITerm A] getNet]] }
        return [list cell [$inst getName]]
    }
    if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
    return [list none [$net getName]]
}
set seen {}
set lines {}
set errors {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [scan_previous [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind at
    set members {}
    set clocks {}
    while {$kind eq "flop"} {
        if {[dict exists $seen [$at getName]]} { lappend errors "chain $chain reaches [$at getName] again"; break }
        dict set seen [$at getName] $chain
        lappend members [$at getName]
        dict set clocks [scan_clock_root [$at findITerm CLK]] 1
        lassign [scan_previous [[$at findITerm SCD] getNet]] kind at
    }
    set members [lreverse $members]
    set length [llength $members]
    if {$kind ne "port" || $at ne "scan_in\[$chain\]"} { lappend errors "chain $chain starts at $kind $at, not at scan_in\[$chain\]" }
    if {[dict size $clocks] != 1} { lappend errors "chain $chain mixes clocks [dict keys $clocks]" }
    if {$length > $::scan_chain_limit} { lappend errors "chain $chain holds $length flops, more than $::scan_chain_limit" }
    if {[string match *sync_stage1* [lindex $members end]]} { lappend errors "chain $chain ends on [lindex $members end]" }
    lappend lengths $length
    lappend lines [list $chain [join [dict keys $clocks] ,] $length [lindex $members 0] [lindex $members end] $members]
}
if {[dict size $seen] != $flop_count} {
    lappend errors "[expr {$flop_count - [dict size $seen]}] of $flop_count scan flops are in no chain"
}

# Estimate the chain wire length
set wire 0.0
dict for {chain entry} $chains {
    set last [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set x [expr {([$last xMin] + [$last xMax]) / 2.0 / $dbu}]
    set y [expr {([$last yMin] + [$last yMax]) / 2.0 / $dbu}]
    foreach flop [lindex $entry 1] {
        set wire [expr {$wire + abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
        lassign $flop - x y
    }
    set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set wire [expr {$wire + abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
}

# Write the chain report
file mkdir [file dirname $::scan_report]
set channel [open $::scan_report w]
puts $channel "# Scan chains of [$block getName]"
puts $channel [format "# %d chains, %d scan flops, lengths %d to %d, estimated wire %.1f mm" $chain_count $flop_count \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [expr {$wire / 1000}]]
puts $channel [format "%-6s %-9s %-7s %-50s %s" chain clock length first last]
foreach line $lines {
    lassign $line chain clock length first last
    puts $channel [format "%-6s %-9s %-7s %-50s %s" $chain $clock $length $first $last]
}
puts $channel "\n# Order from scan_in to scan_out"
foreach line $lines {
    set position 0
    foreach member [lindex $line 5] { puts $channel "[lindex $line 0] [incr position] $member" }
}
close $channel
foreach line $lines {
    lassign $line chain clock length first last
    puts [format "scan: chain %2d %-8s %4d flops, %s to %s" $chain $clock $length $first $last]
}
puts [format "scan: estimated chain wire %.1f mm, report %s" [expr {$wire / 1000}] $::scan_report]

if {[llength $errors]} {
    foreach message $errors { puts "scan: $message" }
    error "scan: [llength $errors] faults in the stitched chains"
}
