# Hand-off views

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_DIR)
set work $out/work

# Views of each corner
set cell_libraries [dict create \
    slow sg13g2_stdcell_slow_1p08V_125C.lib \
    fast sg13g2_stdcell_fast_1p32V_m40C.lib \
    typ sg13g2_stdcell_typ_1p20V_25C.lib]
set sram_views [dict create slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C]

# Record a check
# Views are written even where a check fails, and the make target fails once every session ran.
proc check {passed message} {
    puts "handoff: [expr {$passed ? "PASS" : "FAIL"}] $message"
}

# Read a constraint file as whole commands
proc sdc_commands {path} {
    set channel [open $path]
    set commands {}
    set command ""
    foreach line [split [read $channel] \n] {
        append command $line \n
        if {[info complete $command] && ![regexp {\\\n$} $command]} {
            if {[string trim $command] ne "" && ![string match #* [string trim $command]]} {
                lappend commands [string trim $command]
            }
            set command ""
        }
    }
    close $channel
    return $commands
}

# Read the final layout at one corner alone
# A session with several corners loaded gives the fast model the slow corner's clock-to-output,
# which hides hold misses at the chip, so each corner runs in a session of its own.
proc read_layout {corner} {
    read_liberty $::platform/lib/[dict get $::cell_libraries $corner]
    read_liberty $::env(SRAM_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_[dict get $::sram_views $corner].lib
    read_db $::env(FINAL_ODB)
    set ::clock_tree_built 1
}

# Read the corner's parasitics, written on first use
# The kit's extraction rules are nominal only, so the slow and fast files take every capacitance
# of the final extraction times 1.12 and 0.88 through their unit line, as sign-off does.
proc read_parasitics {corner} {
    set path $::out/ajuga_trk_$corner.spef
    if {![file exists $path]} {
        set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
        set source [open $::env(FINAL_SPEF)]
        set target [open $path.part w]
        set scaled 0
        while {!$scaled && [gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT (\S+) (\S+)$} $line -> value unit]} {
                set line "*C_UNIT [expr {$value * $scale}] $unit"
                set scaled 1
            }
            puts $target $line
        }
        fcopy $source $target
        close $source
        close $target
        if {!$scaled} { error "handoff: no *C_UNIT line in $::env(FINAL_SPEF)" }
        file rename $path.part $path
        puts "handoff: wrote $path"
    }
    read_spef $path
}

# Resolve the functional constraints at one corner
# The mean clock arrival that the budgets count from is found once the SDC is read, so the
# parasitics come first. Without them the register chosen at the slow corner stood 18 ps early,
# and every input's hold read that much better than sign-off's.
proc resolve_constraints {corner mode} {
    read_parasitics $corner
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
}

# Resolved functional constraints of a corner
# The slow corner's file is the one that the chip team receives.
proc resolved_func {corner} {
    if {$corner eq "slow"} { return $::out/ajuga_trk_func.sdc }
    return $::work/func_$corner.sdc
}

# Worst setup and hold slack over ports
proc worst_slacks {ports} {
    set setup INF
    set hold INF
    foreach port $ports {
        foreach {property worst} {slack_max setup slack_min hold} {
            set slack [get_property $port $property]
            if {[string is double -strict $slack] && ($slack < [set $worst] || [set $worst] eq "INF")} {
                set $worst $slack
            }
        }
    }
    return [list $setup $hold]
}

# Port groups of the timing comparison
set port_groups {
    samples    {ant*}
    dump_ready {dump_tready}
    dump_out   {dump_tvalid dump_tlast dump_tdata*}
    port_in    {port_req port_write port_addr* port_wdata*}
    port_out   {port_ack port_rdata*}
    scan_in    {scan_in*}
    scan_out   {scan_out*}
}

if {$step eq "constraints"} {
    set mode $::env(HANDOFF_MODE)
    read_layout slow
    resolve_constraints slow $mode

    # Write the mode's constraints with every value resolved
    # The constraint sources take the mean clock arrival from a procedure of the sign-off tools, which
    # the chip's tools need not have. The resolved file names the register that stands for it.
    write_sdc -no_timestamp $out/ajuga_trk_$mode.sdc
    puts "handoff: wrote $out/ajuga_trk_$mode.sdc"

    if {$mode eq "func"} {
        # Write the abstract
        write_abstract_lef -bloat_occupied_layers $out/ajuga_trk.lef
        puts "handoff: wrote $out/ajuga_trk.lef"

        # Check the abstract's obstructions and supply pins
        set channel [open $out/ajuga_trk.lef]
        set lef [read $channel]
        close $channel
        set obstructed {}
        regexp {\n  OBS\n(.*?)\n  END} $lef -> obstructions
        foreach {-> layer} [regexp -all -inline {LAYER (\S+) ;} $obstructions] { lappend obstructed $layer }
        set missing {}
        foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
            if {$layer ni $obstructed} { lappend missing $layer }
        }
        check [expr {![llength $missing]}] "LEF obstructs Metal1 to TopMetal1[expr {[llength $missing] ? ", not $missing" : ""}]"
        set block [ord::get_db_block]
        set fills 0
        foreach fill [$block getFills] {
            if {[[$fill getTechLayer] getName] eq "TopMetal2"} { incr fills }
        }
        check [expr {"TopMetal2" ni $obstructed}] \
            "LEF leaves TopMetal2 free for the chip ($fills metal fill shapes of the block on TopMetal2)"
        foreach supply {VDD VSS} {
            set found [regexp "\n  PIN $supply\n.*?\n  END $supply" $lef pin]
            check [expr {$found && [regexp {LAYER TopMetal1 ;} $pin] && ![regexp {LAYER TopMetal2 ;} $pin]}] \
                "LEF supply pin $supply on TopMetal1"
        }

        # Write the pin order and check each pin's edge
        # The plan is the interface's, kept apart from the pin placement script so that the check
        # does not follow it.
        set plan {
            west  {ant*}
            east  {dump_*}
            north {port_*}
            south {clk rst_n scan_*}
        }
        set die [$block getDieArea]
        set channel [open $out/ajuga_trk.pins.csv w]
        puts $channel "pin,direction,edge,layer,x_um,y_um"
        set misplaced {}
        set signal_pins 0
        foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
            set bterm [$block findBTerm $name]
            set planned ""
            if {[$bterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
                dict for {edge patterns} $plan {
                    foreach pattern $patterns { if {[string match $pattern $name]} { set planned $edge; break } }
                    if {$planned ne ""} break
                }
            }
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set distances [dict create \
                        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
                        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
                    lassign [lsort -stride 2 -index 1 -integer $distances] edge distance
                    puts $channel [format "%s,%s,%s,%s,%.3f,%.3f" $name [string tolower [$bterm getIoType]] \
                        [expr {$distance == 0 ? $edge : "area"}] [[$box getTechLayer] getName] \
                        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
                    if {[$bterm getSigType] ni {POWER GROUND} && ($distance != 0 || $edge ne $planned)} {
                        lappend misplaced "$name ($edge, planned [expr {$planned eq "" ? "none" : $planned}])"
                    }
                }
            }
        }
        close $channel
        puts "handoff: wrote $out/ajuga_trk.pins.csv"
        check [expr {![llength $misplaced]}] "$signal_pins signal pins on their planned edges[expr {[llength $misplaced] ? ", not [lrange $misplaced 0 4]" : ""}]"

        # Write a wrapper that instantiates the model, for the model check
        set buses {}
        foreach port [concat [all_inputs] [all_outputs]] {
            set name [get_full_name $port]
            set base $name
            set index -1
            regexp {^(.*)\[([0-9]+)\]$} $name -> base index
            set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
            if {![dict exists $buses $base] || $index > [lindex [dict get $buses $base] 1]} {
                dict set buses $base [list $direction $index]
            }
        }
        set channel [open $work/ajuga_trk_top.v w]
        puts $channel "module ajuga_trk_top ([join [dict keys $buses] {, }]);"
        dict for {base entry} $buses {
            lassign $entry direction index
            puts $channel "  $direction [expr {$index < 0 ? "" : "\[$index:0\] "}]$base;"
        }
        puts $channel "  ajuga_trk u_trk ([join [lmap base [dict keys $buses] {string cat .$base ($base)}] {, }]);"
        puts $channel "endmodule"
        close $channel
    }

    if {$mode eq "shift"} {
        # Walk each chain back from its scan_out
        # Buffers, delay cells and inverters on the way are passed, and each link records whether
        # it inverts. The walk stops at the scan_in port.
        proc previous_stage {net {inverted 0}} {
            if {$net eq "NULL"} { return [list none unconnected $inverted] }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_sdfrbp* $master] && [[$iterm getMTerm] getName] eq "Q"} {
                    return [list flop $inst $inverted]
                }
                if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                    return [previous_stage [[$inst findITerm A] getNet] $inverted]
                }
                if {[string match sg13g2_inv_* $master]} {
                    return [previous_stage [[$inst findITerm A] getNet] [expr {!$inverted}]]
                }
                return [list cell [$inst getName] $inverted]
            }
            if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName] $inverted] }
            return [list none [$net getName] $inverted]
        }
        set block [ord::get_db_block]
        set scan_flops 0
        foreach inst [$block getInsts] {
            if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} { incr scan_flops }
        }
        set summary [open $out/ajuga_trk.scan.csv w]
        puts $summary "chain,clock,length,scan_in,scan_out,first_flop,last_flop,inverting"
        set order [open $out/ajuga_trk.scan_order.csv w]
        puts $order "chain,position,flop,inverted"
        set chained 0
        set faults {}
        set walked {}
        for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
            lassign [previous_stage [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind at inverted
            set flops {}
            set clocks {}
            set parity $inverted
            while {$kind eq "flop"} {
                set flop [string map {\\ ""} [$at getName]]
                foreach clock [get_property [get_pins $flop/CLK] clocks] { dict set clocks [get_name $clock] 1 }
                lassign [previous_stage [[$at findITerm SCD] getNet]] kind at inverted
                lappend flops [list $flop $inverted]
                set parity [expr {$parity ^ $inverted}]
            }
            set flops [lreverse $flops]
            if {$kind ne "port" || $at ne "scan_in\[$chain\]"} {
                lappend faults "chain $chain starts at $kind $at"
            }
            if {[dict size $clocks] != 1} { lappend faults "chain $chain has clocks [dict keys $clocks]" }
            puts $summary [join [list $chain [join [dict keys $clocks] " "] [llength $flops] "scan_in\[$chain\]" \
                "scan_out\[$chain\]" [lindex $flops 0 0] [lindex $flops end 0] [expr {$parity ? "yes" : "no"}]] ,]
            set position 0
            foreach flop $flops {
                puts $order "$chain,[incr position],[lindex $flop 0],[lindex $flop 1]"
                lappend walked "$chain $position [lindex $flop 0]"
            }
            incr chained [llength $flops]
        }
        close $summary
        close $order
        puts "handoff: wrote $out/ajuga_trk.scan.csv and $out/ajuga_trk.scan_order.csv"
        check [expr {![llength $faults] && $chained == $scan_flops}] \
            "$chain scan chains hold $chained of $scan_flops scan flops[expr {[llength $faults] ? ", [lrange $faults 0 4]" : ""}]"

        # Compare the chains with the order that the stitching step reported
        set channel [open $::env(SCAN_CHAINS)]
        set reported {}
        set listed 0
        foreach line [split [read $channel] \n] {
            if {[string match "# Order*" $line]} { set listed 1; continue }
            if {$listed && [llength $line] == 3} { lappend reported [string map {\\ ""} $line] }
        }
        close $channel
        set first [lsearch -exact -not [lmap a $walked b $reported {expr {$a eq $b}}] 1]
        check [expr {[llength $reported] == [llength $walked] && $first < 0}] \
            "scan order equals the stitching report[expr {$first < 0 ? "" : ", not from [lindex $walked $first]"}]"
    }
    exit
}

if {$step eq "resolve"} {
    set corner $::env(HANDOFF_CORNER)
    read_layout $corner
    resolve_constraints $corner func
    write_sdc -no_timestamp [resolved_func $corner]
    puts "handoff: wrote [resolved_func $corner]"
    exit
}

if {$step eq "model"} {
    set corner $::env(HANDOFF_CORNER)
    read_layout $corner
    read_parasitics $corner

    # Write the model constraints without driving cells
    # A driving cell on the clock port enters every arc of the model, and the chip's own
    # drivers would be counted twice.
    set channel [open $work/model_$corner.sdc w]
    foreach command [sdc_commands [resolved_func $corner]] {
        if {![string match set_driving_cell* $command]} { puts $channel $command }
    }
    close $channel
    read_sdc $work/model_$corner.sdc

    # Find the register that each clock's budgets count from
    # The resolved constraints name it with -reference_pin.
    set references {}
    foreach command [sdc_commands $work/model_$corner.sdc] {
        if {[regexp {^set_(?:in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
                $command -> clock pin]} {
            dict set references $clock $pin
        }
    }

    # Record the block's reference arrivals and port slacks
    proc record_block {channel drive references} {
        dict for {clock pin} $references {
            set early [get_property [get_pins $pin] arrival_min_rise]
            set late [get_property [get_pins $pin] arrival_max_rise]
            puts "handoff: $clock reaches $pin at $early to $late ns, $drive inputs"
            puts $channel [list dict set arrivals $drive $clock [list $early $late]]
        }
        dict for {group patterns} $::port_groups {
            puts $channel [list dict set block_slacks $drive $group [worst_slacks [get_ports $patterns]]]
        }
    }
    set channel [open $work/block_$corner.tcl w]
    record_block $channel ideal $references

    # Write the timing model
    write_timing_model -library_name ajuga_trk_$corner $out/ajuga_trk_$corner.lib
    puts "handoff: wrote $out/ajuga_trk_$corner.lib"

    # Record the block again with the budgets' driving cells, as sign-off times it
    foreach command [sdc_commands [resolved_func $corner]] {
        if {[string match set_driving_cell* $command]} { eval $command }
    }
    record_block $channel driven $references

    # Time every path of the block with the delivered parasitics
    # Sign-off's extraction leaves the metal fill out and reads less capacitance than this SPEF,
    # which the chip team times the block with, so the block must meet timing on it as well.
    set worst [list [worst_slack -max] [worst_slack -min]]
    puts $channel [list set block_worst $worst]
    close $channel
    check [expr {[lindex $worst 0] >= 0 && [lindex $worst 1] >= 0}] \
        "block at the $corner corner, func mode, with the delivered SPEF: worst setup [format %.3f [lindex $worst 0]] ns, hold [format %.3f [lindex $worst 1]] ns"
    exit
}

if {$step eq "check"} {
    set corner $::env(HANDOFF_CORNER)
    read_liberty $platform/lib/[dict get $cell_libraries $corner]
    read_liberty $out/ajuga_trk_$corner.lib
    read_verilog $work/ajuga_trk_top.v
    link_design ajuga_trk_top
    source $work/block_$corner.tcl

    # Constrain the model's ports as the block's were
    # A virtual clock stands for the chip's registers at each port. Its source latency is the
    # reference register's clock arrival in the block, so that the budgets count from the same
    # edge as in the block's own constraints. The model's arcs take the block's derates, as the
    # chip's own cells do.
    set channel [open $work/check_$corner.sdc w]
    set periods {}
    set port_delays {}
    foreach command [sdc_commands $work/model_$corner.sdc] {
        switch -glob -- $command {
            create_clock* {
                regexp {\-name (\S+) -period (\S+)} $command -> clock period
                dict set periods $clock $period
                puts $channel $command
            }
            set_clock_uncertainty* - set_propagated_clock* - set_load* - set_timing_derate* - set_case_analysis* {
                puts $channel $command
            }
            set_input_delay* - set_output_delay* {
                regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $command "" command
                regsub {\-clock \[get_clocks \{(\S+)\}\]} $command {-clock [get_clocks {\1_chip}]} command
                lappend port_delays $command
            }
        }
    }
    dict for {clock period} $periods {
        puts $channel "create_clock -name ${clock}_chip -period $period"
        foreach command [sdc_commands $work/model_$corner.sdc] {
            if {[regexp "^set_clock_uncertainty (.*) $clock\$" $command -> options]} {
                puts $channel "set_clock_uncertainty $options ${clock}_chip"
            }
        }
    }
    puts $channel [join $port_delays \n]
    close $channel
    read_sdc $work/check_$corner.sdc

    # Take the model's port slacks with ideal inputs, then with the budgets' driving cells
    # The chip's registers follow the reference arrival, which the driving cell of the clock port
    # delays too.
    proc model_slacks {drive} {
        dict for {clock arrival} [dict get $::arrivals $drive] {
            set_clock_latency -source -early [lindex $arrival 0] [get_clocks ${clock}_chip]
            set_clock_latency -source -late [lindex $arrival 1] [get_clocks ${clock}_chip]
        }
        set slacks {}
        dict for {group patterns} $::port_groups {
            dict set slacks $group [worst_slacks [get_ports $patterns]]
        }
        return $slacks
    }
    set model_slacks [dict create ideal [model_slacks ideal]]
    foreach command [sdc_commands [resolved_func $corner]] {
        if {[string match set_driving_cell* $command]} { eval $command }
    }
    dict set model_slacks driven [model_slacks driven]

    # Compare the model's port slacks with the block's
    # The model cannot credit the clock reconvergence pessimism that the block's port paths share
    # with the reference register, so it may read less slack, by up to the spread of the reference
    # arrival between early and late and 2 ps for the interpolation of its tables. Where the
    # reference register launches a port path itself, as a port_rdata register does at the slow
    # corner from run 28 on, that path is credited the whole spread. The model may read more,
    # because a driving cell sees the block's input wire as a lumped pin capacitance (8 ps of input
    # hold in run 20, 15 ps in run 23), by no more than 20 ps.
    set optimism 0.020
    set interpolation 0.002
    set channel [open $out/ajuga_trk_$corner.ports.rpt w]
    puts $channel "# Worst port slack in ns at the $corner corner, func mode, block and timing model"
    puts $channel [format "# Block's worst slack over every path: setup %.3f ns, hold %.3f ns" {*}$block_worst]
    puts $channel [format "%-11s %-6s %9s %9s %9s %9s" group check "block" "model" "block" "model"]
    puts $channel [format "%-11s %-6s %9s %9s %9s %9s" "" "" "ideal" "ideal" "driven" "driven"]
    set deviations {}
    dict for {group patterns} $port_groups {
        foreach check {setup hold} index {0 1} {
            set values {}
            foreach drive {ideal driven} {
                set block [lindex [dict get $block_slacks $drive $group] $index]
                set model [lindex [dict get $model_slacks $drive $group] $index]
                lappend values $block $model
                if {$block eq "INF" && $model eq "INF"} continue
                lassign [dict get $arrivals $drive [expr {[string match port_* $group] ? "port_clk" : "clk"}]] early late
                set bound [expr {$late - $early}]
                if {$block eq "INF" || $model eq "INF" || $model - $block > $optimism || $block - $model > $bound + $interpolation} {
                    lappend deviations "$group $check $drive"
                }
            }
            if {[lsearch -exact -not $values INF] < 0} continue
            set line [format "%-11s %-6s" $group $check]
            foreach value $values {
                if {[string is double -strict $value]} {
                    append line [format " %9.3f" $value]
                } else {
                    append line [format " %9s" $value]
                }
            }
            puts $channel $line
            puts "handoff: $line"
        }
    }
    close $channel
    puts "handoff: wrote $out/ajuga_trk_$corner.ports.rpt"
    check [expr {![llength $deviations]}] \
        "$corner model within $optimism ns above and the reference arrival's spread and $interpolation ns below the block's port slacks[expr {[llength $deviations] ? ", not at $deviations" : ""}]"
    exit
}

error "handoff: unknown step $step"
