# Reset assertion check
#
# Each reset pin is asserted asynchronously. Its assertion may reach the flops of the other
# clock only at the first stage of a synchronizer, and may reach no SRAM pin within the cycle,
# because a macro that keeps its contents must see its pins change only at a clock edge. The
# paths are found by timing through the flops' clear and preset arcs in the functional mode.

set layout [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "build/ajuga_trk/final.def"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_view $::env(SRAM_VIEWS)/${sram}_slow_1p08V_125C.lib
set resets [dict create rst_n clk port_rst_n port_clk]
set shown 12

proc fail {reason} {
    puts "CHECK RESETS FAIL: $reason"
    exit 1
}

# Read the layout at the slow corner
foreach path [list $layout $sram_view] {
    if {![file exists $path]} { fail "no file $path" }
}
puts "resets: reading $layout"
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_view
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
if {[catch {read_def $layout} message]} { fail "cannot read $layout: $message" }

# Time through clear and preset arcs, with scan off
create_clock -name clk -period 8 [get_ports clk]
create_clock -name port_clk -period 40 [get_ports port_clk]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set sta_preset_clear_arcs_enabled 1

# Find the clock port behind a clock pin
# Walk back through buffers, inverters and clock gates.
proc clock_port {pin} {
    set net [$pin getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Collect the pins that no assertion may reach
# A register's data and clear pins count, and a clock gate's enable; scan data and scan enable
# don't, because scan is off in this mode.
set block [ord::get_db_block]
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram"] -filter "direction == input"]
if {[llength $sram_pins] == 0} { fail "no SRAM pins found" }
foreach clock {clk port_clk} {
    set guarded($clock) {}
    set allowed($clock) 0
    foreach pin [concat [all_registers -clock $clock -data_pins] [all_registers -clock $clock -async_pins]] {
        set name [get_full_name $pin]
        if {[regexp {/(SCD|SCE)$} $name]} { continue }
        if {[regexp {sync_stage1[^/]*/D$} $name]} {
            incr allowed($clock)
            continue
        }
        lappend guarded($clock) $pin
    }
}
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} { continue }
    set clock [clock_port [$inst findITerm CLK]]
    if {![info exists guarded($clock)]} { fail "clock gate [$inst getName] has no clock port behind it" }
    lappend guarded($clock) [get_pins [$inst getName]/GATE]
    incr gates
}
foreach clock {clk port_clk} {
    puts "resets: $clock has [llength $guarded($clock)] guarded register and gate pins, $allowed($clock) first synchronizer stages"
}
puts "resets: [llength $sram_pins] SRAM input pins, $gates clock gates"

# Trace each reset's assertion
set failures 0
dict for {reset own} $resets {
    set targets(SRAM) $sram_pins
    foreach clock {clk port_clk} {
        if {$clock ne $own} { set targets($clock) $guarded($clock) }
    }
    foreach what [array names targets] {
        set paths [find_timing_paths -from [get_ports $reset] -to $targets($what) -unconstrained \
            -group_path_count 100000 -endpoint_path_count 1]
        set count [llength $paths]
        puts "resets: $reset reaches $count $what pins"
        incr failures $count
        # show the SRAMs by instance, and other pins one by one
        if {$what eq "SRAM"} {
            set cells [dict create]
            foreach path $paths {
                dict incr cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
            }
            dict for {cell pin_count} $cells { puts "    $cell: $pin_count pins" }
            continue
        }
        foreach path [lrange $paths 0 [expr {$shown - 1}]] {
            puts "    [get_full_name [get_property $path endpoint]]"
        }
        if {$count > $shown} { puts "    and [expr {$count - $shown}] more" }
    }
    array unset targets
}

if {$failures} { fail "$failures pins reached by a reset's assertion within the cycle" }
puts "CHECK RESETS PASS"
