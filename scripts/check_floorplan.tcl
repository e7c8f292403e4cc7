# Floorplan and scan check
#
# openroad -exit scripts/check_floorplan.tcl, from the project's root. LAYOUT_DEF names the
# placed DEF (default build/ajuga_trk/placed.def). Exits 1 when a check fails that
# signoff/pending does not list as floorplan.NAME, or when a listed one passes.

set layout [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "build/ajuga_trk/placed.def"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set failures 0

# Read the open items
set pending {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] \n] {
        if {[regexp {^floorplan\.(\S+)} $line -> name]} { lappend pending $name }
    }
    close $channel
}

proc check {name ok detail} {
    global failures pending
    set listed [expr {$name in $pending}]
    set verdict [expr {$ok ? ($listed ? "FAIL" : "PASS") : ($listed ? "OPEN" : "FAIL")}]
    if {$ok && $listed} { append detail " (passes, so its row in signoff/pending must go)" }
    puts [format "%-5s %-22s %s" $verdict $name $detail]
    if {$verdict eq "FAIL"} { incr failures }
}

# Read a make setting of the flow
proc setting {file name} {
    set text [read [set channel [open $file]]][close $channel]
    if {![regexp -line "^export $name *\\??= *(.*)\$" $text -> value]} { error "$file sets no $name" }
    string trim $value
}

puts "check: reading $layout"
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $layout
set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set center_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set center_y [um [expr {([$die yMin] + [$die yMax]) / 2}]]

# Outline
set outline [setting flow/config.mk DIE_AREA]
check outline_settings [expr {[lmap v $outline {format %.2f $v}] eq [lmap v [list 0 0 $die_width $die_height] {format %.2f $v}]}] \
    "die $die_width x $die_height um, flow settings $outline"
set aspect [expr {$die_width / $die_height}]
check aspect [expr {abs($aspect - 1.6) <= 0.016}] [format "%.3f, 1.6 within 1%%" $aspect]
set die_area [expr {$die_width * $die_height}]
check die_area [expr {$die_area <= 7.0e6}] [format "%.3f mm2, at most 7" [expr {$die_area / 1e6}]]

# Utilization
# The outline holds the netlist at 56%, and placement may add repair buffers on top of that.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check utilization [expr {$utilization >= 55.5 && $utilization <= 70.0}] \
    [format "%.1f%% of the core, 56%% at the start and at most 70%% placed" $utilization]

# SRAM rows, west to east
set plan {
    north_edge  R0 {u_pcode u_dcode u_state}
    north_inner R0 {u_smp1_lo u_smp1_hi u_acc1}
    south_inner MX {u_smp0_lo u_smp0_hi u_acc0}
    south_edge  MX {u_ovl u_sym}
}
set rows {}
foreach inst $macros {
    dict lappend rows [[$inst getBBox] yMin] $inst
}
set row_names [lreverse [lsort -integer [dict keys $rows]]]
check sram_rows [expr {[llength $row_names] == 4 && [llength $macros] == 11}] \
    "[llength $macros] SRAMs in [llength $row_names] rows"

set index 0
foreach {row orient names} $plan {
    set y [lindex $row_names $index]
    incr index
    if {$y eq ""} break
    set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $y]]
    set found [lmap inst $members { regsub {[./]u_macro$} [$inst getName] {} }]
    check $row [expr {$found eq $names}] "holds $found"
    set orients [lsort -unique [lmap inst $members { $inst getOrient }]]
    check ${row}_orient [expr {$orients eq $orient}] "orientation $orients, planned $orient"

    # Widest gap near the center
    set best 0.0
    foreach west [lrange $members 0 end-1] east [lrange $members 1 end] {
        set from [um [[$west getBBox] xMax]]
        set to [um [[$east getBBox] xMin]]
        if {abs(($from + $to) / 2 - $center_x) <= 0.25 * $die_width && $to - $from > $best} {
            set best [expr {$to - $from}]
            set gap [list $from $to]
        }
    }
    check ${row}_gap [expr {$best >= 100.0}] [format "%.1f um near the center, at least 100" $best]

    # Keep-out over the gap
    set covered 0
    if {$best > 0} {
        lassign $gap from to
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[um [$box xMin]] <= $from + 0.01 && [um [$box xMax]] >= $to - 0.01 &&
                [um [$box yMin]] <= [um $y] + 0.01 && [$box yMax] > $y} { set covered 1 }
        }
    }
    check ${row}_keep_out $covered "placement blockage over the gap"
}

# Channels between edge and inner rows
if {[llength $row_names] == 4} {
    set height [um [[[lindex $macros 0] getMaster] getHeight]]
    set north [expr {[um [lindex $row_names 0]] - [um [lindex $row_names 1]] - $height}]
    set south [expr {[um [lindex $row_names 2]] - [um [lindex $row_names 3]] - $height}]
    check channels [expr {$north >= 79.0 && $south >= 79.0}] [format "north %.1f um, south %.1f um, about 80" $north $south]
}

# Halos around the SRAMs
# No cell may stand within the rows' halo of a macro.
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - 9000 && [$box xMin] < [$keep xMax] + 9000 &&
            [$box yMax] > [$keep yMin] - 7000 && [$box yMin] < [$keep yMax] + 7000} {
            incr intruders
            break
        }
    }
}
check halos [expr {$intruders == 0}] "$intruders cells inside an SRAM's halo"

# Pin sides
set sides {west {ant*} east {dump_*} north {port_*} south {clk rst_n scan_*}}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                    [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    set planned ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns { if {[string match $pattern $name]} { set planned $edge } }
    }
    if {$side ne $planned} { lappend misplaced "$name ($side, planned $planned)" }
}
check pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"

# Scan flops
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} { lappend scan_flops $inst; continue }
    if {[regexp {^sg13g2_(df|dl[hl])} $name]} { lappend plain [$inst getName] }
}
check scan_swap [expr {![llength $plain] && [llength $scan_flops]}] \
    "[llength $scan_flops] scan flops, [llength $plain] plain flops or latches [lrange $plain 0 4]"

# Trace a pin back through buffers and inverter pairs to the port that drives it
# Timing repair grows the scan_en tree unevenly, up to 45 cells deep, so the trace goes to 64.
proc source_port {iterm} {
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [expr {$inverted ? "" : [[lindex [$net getBTerms] 0] getName]}]
        }
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
        if {$driver eq ""} { return "" }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}
set stray 0
foreach inst $scan_flops { if {[source_port [$inst findITerm SCE]] ne "scan_en"} { incr stray } }
check scan_enable [expr {$stray == 0}] "$stray scan flops whose SCE does not come from scan_en"
set gates 0
set stray 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    incr gates
    if {[source_port [$inst findITerm SCE]] ne "scan_en"} { incr stray }
}
check clock_gate_test [expr {$gates > 0 && $stray == 0}] "$stray of $gates clock gates without scan_en on their test enable"

# Scan chains
# Each scan_out is followed back through buffers and inverter pairs, flop by flop, to a scan_in.
# A chain must start at the scan_in of its own index, hold one clock of one edge and not end on a
# synchronizer's first stage.
proc scan_source {net} {
    set inverted 0
    for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
        if {$driver eq ""} {
            if {[llength [$net getBTerms]] && !$inverted} { return [list port [[lindex [$net getBTerms] 0] getName]] }
            return [list none [$net getName]]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            return [expr {$inverted ? [list inverted [$inst getName]] : [list flop $inst]}]
        }
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return [list cell [$inst getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list none [expr {$net eq "NULL" ? "unconnected" : "beyond 40 cells"}]]
}
proc clock_port {iterm} {
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$net ne "NULL" && $depth < 60} {incr depth} {
        if {[llength [$net getBTerms]]} { return [expr {$inverted ? "~" : ""}][[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
            set net [[$inst findITerm A] getNet]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set unlinked {}
foreach inst $scan_flops {
    lassign [scan_source [[$inst findITerm SCD] getNet]] kind from
    if {!($kind eq "flop" && [$from getName] ne [$inst getName]) && !($kind eq "port" && [string match scan_in* $from])} {
        lappend unlinked [$inst getName]
    }
}
check scan_links [expr {[llength $scan_flops] && ![llength $unlinked]}] \
    "[llength $unlinked] of [llength $scan_flops] scan flops take SCD from neither another scan flop nor a scan_in [lrange $unlinked 0 2]"

set chain_ports 0
while {[$block findBTerm "scan_out\[$chain_ports\]"] ne "NULL"} { incr chain_ports }
set chained {}
set lengths {}
set broken {}
set mixed {}
set bad_ends {}
for {set chain 0} {$chain < $chain_ports} {incr chain} {
    lassign [scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind at
    if {$kind ne "flop"} { lappend broken "$chain (ends at $kind $at)"; continue }
    set last [$at getName]
    set clocks {}
    set length 0
    while {$kind eq "flop"} {
        if {[dict exists $chained [$at getName]]} { set kind loop; set at [$at getName]; break }
        dict set chained [$at getName] $chain
        dict set clocks [clock_port [$at findITerm CLK]] 1
        incr length
        lassign [scan_source [[$at findITerm SCD] getNet]] kind at
    }
    if {$kind ne "port" || $at ne "scan_in\[$chain\]"} { lappend broken "$chain (starts at $kind $at)"; continue }
    lappend lengths $length
    if {[dict size $clocks] != 1 || [dict keys $clocks] eq ""} { lappend mixed "$chain ([join [dict keys $clocks] ,])" }
    if {[string match *sync_stage1* $last]} { lappend bad_ends "$chain ($last)" }
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
check scan_chains [expr {$chain_ports && ![llength $broken] && [dict size $chained] == [llength $scan_flops] && $longest <= 1000}] \
    "[llength $lengths] of $chain_ports chains whole, [dict size $chained] of [llength $scan_flops] scan flops, lengths $shortest to $longest, at most 1000 [lrange $broken 0 2]"
check scan_chain_clocks [expr {[llength $lengths] && ![llength $mixed]}] \
    "[llength $mixed] of [llength $lengths] whole chains with other than one clock [lrange $mixed 0 2]"
check scan_chain_ends [expr {[llength $lengths] && ![llength $bad_ends]}] \
    "[llength $bad_ends] of [llength $lengths] whole chains end on a synchronizer first stage [lrange $bad_ends 0 2]"

# TopMetal1 tracks over the SRAMs
# The grid leaves 42 of every 52 tracks free for signals that cross the rows. A track is taken
# where a wire on it would come within the layer's spacing of a supply strap.
set straps {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend straps [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
            }
        }
    }
}
set worst 1.0
foreach macro $macros {
    set box [$macro getBBox]
    set free 0
    set tracks 0
    for {set x [expr {1.46 + ceil(([um [$box xMin]] - 1.46) / 2.28) * 2.28}]} {$x <= [um [$box xMax]]} {set x [expr {$x + 2.28}]} {
        incr tracks
        set taken 0
        foreach strap $straps {
            lassign $strap x0 x1 y0 y1
            if {$x + 0.82 + 1.64 > $x0 && $x - 0.82 - 1.64 < $x1 && $y0 < [um [$box yMax]] && $y1 > [um [$box yMin]]} { set taken 1; break }
        }
        if {!$taken} { incr free }
    }
    set worst [expr {min($worst, double($free) / $tracks)}]
}
check top_metal1_tracks [expr {$worst >= 42.0 / 52}] [format "%.1f%% of the tracks over the fullest SRAM free, at least %.1f%%" \
    [expr {100 * $worst}] [expr {100 * 42.0 / 52}]]

# Routing layers
set max_layer [setting flow/config.mk MAX_ROUTING_LAYER]
check max_routing_layer [expr {$max_layer eq "TopMetal1"}] "flow settings route up to $max_layer"
set top2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} { incr top2 }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} { incr top2 }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr top2 } }
    }
}
check top_metal2 [expr {$top2 == 0}] "$top2 shapes on TopMetal2, which is left to the chip"

puts "check: $failures failed"
exit [expr {$failures > 0}]
