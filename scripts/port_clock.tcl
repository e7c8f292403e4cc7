# Clock arrival at the port registers and SRAMs
#
# openroad -exit scripts/port_clock.tcl, from the project's root. LAYOUT_DEF names the layout,
# SPEF its parasitics (estimated from placement when unset), CORNER slow or fast, MODE func or shift.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set layout $::env(LAYOUT_DEF)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set libraries [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]
if {![dict exists $libraries $corner]} { error "port clock: unknown corner $corner" }

# Read the layout at one corner
puts "port clock: reading $layout at the $corner corner, $mode mode"
foreach library [dict get $libraries $corner] { read_liberty $platform/lib/$library }
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_def $layout

# Time it with the built tree
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# Clock arrival at one register, midway between early and late
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "port clock: no rising arrival at [get_full_name $pin]:\n$text"
    }
    list $clock [expr {($early + $late) / 2.0}]
}

# Registers behind each interface
set interfaces {
    samples   {inputs  {ant*}}
    dump_in   {inputs  {dump_tready}}
    dump_out  {outputs {dump_*}}
    port_in   {inputs  {port_req port_write port_addr* port_wdata*}}
    port_out  {outputs {port_ack port_rdata*}}
}
set failures 0
puts [format "%-10s %-9s %6s %9s %9s %9s" interface clock flops "min ns" "max ns" "skew ns"]
dict for {name entry} $interfaces {
    lassign $entry direction patterns
    set ports [get_ports $patterns -filter "direction == [string range $direction 0 end-1]"]
    if {$direction eq "inputs"} {
        set paths [find_timing_paths -from $ports -group_path_count 100000 -endpoint_path_count 1]
        set pins [lmap path $paths { get_property $path endpoint }]
    } else {
        set paths [find_timing_paths -to $ports -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint]
        set pins [lmap path $paths { get_property $path startpoint }]
    }
    set registers [lsort -unique [lmap pin $pins {
        set cell [$pin instance]
        if {![llength [get_pins -quiet [get_full_name $cell]/CLK]]} continue
        # Skip clock gates, which sit up the tree and are no registers
        if {[string match *lgcp* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        get_full_name $cell
    }]]
    if {![llength $registers]} {
        puts "port clock: no registers behind $name"
        incr failures
        continue
    }
    set times {}
    set clocks {}
    foreach register $registers {
        lassign [arrival [get_pins $register/CLK]] clock time
        lappend times $time
        lappend clocks $clock
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%-10s %-9s %6d %9.3f %9.3f %9.3f" $name [join [lsort -unique $clocks] ,] \
        [llength $registers] $low $high [expr {$high - $low}]]
}

# Follow the netlist from SRAM pins to registers
# Forward from read data pins, the registers are those whose D pin the data reaches through logic.
# Backward from input pins, they are those whose outputs reach the pin. The netlist is followed
# instead of the timing paths, because a path query on the SRAM clock crashed the timer.
proc sram_registers {iterms direction} {
    set registers {}
    set seen {}
    set front [lmap iterm $iterms { $iterm getNet }]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    if {$direction eq "backward" || [[$iterm getMTerm] getName] eq "D"} {
                        dict set registers [$inst getName] 1
                    }
                    continue
                }
                foreach term [$inst getITerms] {
                    if {$direction eq "forward" ? [$term isOutputSignal] : [$term isInputSignal]} {
                        lappend next [$term getNet]
                    }
                }
            }
        }
        set front $next
    }
    dict keys $registers
}

# Clock arrival at each SRAM and at its registers
# Capture flops take the read data (A_DOUT) and launch flops drive the address (A_ADDR) and the write
# data (A_DIN). An SRAM without either, or a clock pin without an arrival, fails the report.
set block [ord::get_db_block]
set srams [lsort [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getName
}]]
if {![llength $srams]} {
    puts "port clock: no SRAM found"
    incr failures
}
puts [format "%-18s %-5s %9s %7s %9s %9s %7s %9s %9s" sram clock "clock ns" capture "min ns" "max ns" \
    launch "min ns" "max ns"]
foreach name $srams {
    set inst [$block findInst $name]
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match A_DOUT* $pin]} { lappend outputs $iterm }
        if {[string match A_ADDR* $pin] || [string match A_DIN* $pin]} { lappend inputs $iterm }
    }
    set sides [dict create capture [sram_registers $outputs forward] launch [sram_registers $inputs backward]]
    if {[catch {
        lassign [arrival [get_pins $name/A_CLK]] clock sram_time
        set columns {}
        dict for {side registers} $sides {
            if {![llength $registers]} { error "no $side flops" }
            set times [lmap register $registers {
                set pin [get_pins -quiet $register/CLK]
                if {![llength $pin]} { error "$register has no pin CLK" }
                lindex [arrival $pin] 1
            }]
            lappend columns [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
        }
        puts [format "%-18s %-5s %9.3f %7d %9.3f %9.3f %7d %9.3f %9.3f" $name $clock $sram_time {*}$columns]
    } message]} {
        puts "port clock: $name: [string map {"port clock: " ""} $message]"
        incr failures
    }
}

# Mean arrival of each clock over its registers
foreach clock {clk port_clk} {
    set times [lmap pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[string match RM_IHPSG13_* [get_property [get_lib_cells -of_objects [$pin instance]] name]]} continue
        lindex [arrival $pin] 1
    }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "port clock: %s insertion delay mean %.3f ns, %.3f to %.3f ns over %d registers" \
        $clock $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}
if {$failures} { error "port clock: $failures interfaces or SRAMs could not be measured" }
