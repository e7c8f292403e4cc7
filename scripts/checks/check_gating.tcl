# Clock gating check

set layout [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "build/ajuga_trk/final.def"}]
set target 92.0
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc fail {reason} {
    puts "CHECK GATING FAIL: $reason"
    exit 1
}

# Read the layout
if {![file exists $layout]} { fail "no layout $layout" }
puts "gating: reading $layout"
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
if {[catch {read_def $layout} message]} { fail "cannot read $layout: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$layout holds no design" }

# Find the source of a clock net
# Walk back through buffers and inverters to a clock gate, a port or another cell. Nets are
# remembered, because most flops share a few hundred leaf nets.
proc clock_source {net} {
    global sources
    set path {}
    set result ""
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[info exists sources($net)]} {
            set result $sources($net)
            break
        }
        lappend path $net
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            set ports [$net getBTerms]
            set result [expr {[llength $ports] ? [list port [[lindex $ports 0] getName]] : [list undriven [$net getName]]}]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
            set result [list gate [$inst getName]]
            break
        }
        if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
            set result [list cell "[$inst getName] ($master)"]
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            set result [list undriven "[$inst getName] ($master)"]
            break
        }
        set net [$input getNet]
    }
    if {$result eq ""} { set result [list deep [[lindex $path 0] getName]] }
    foreach seen $path { set sources($seen) $result }
    return $result
}

# Sort the flops by their clock source
set flops 0
set gated 0
set ungated_by_unit [dict create]
set flops_by_unit [dict create]
set roots [dict create]
set latches 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_dl} $master]} { incr latches }
    if {![regexp {^sg13g2_s?df} $master]} continue
    incr flops
    set name [$inst getName]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
    dict incr flops_by_unit $unit
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        set source [list unconnected $name]
    } else {
        set source [clock_source [$clock getNet]]
    }
    if {[lindex $source 0] eq "gate"} {
        incr gated
    } else {
        dict incr ungated_by_unit $unit
        dict incr roots $source
    }
}
if {$flops == 0} { fail "no flops in $layout" }

# Report
set share [expr {100.0 * $gated / $flops}]
puts [format "gating: %d flops, %d behind a clock gate, %d not" $flops $gated [expr {$flops - $gated}]]
if {$latches} { puts "gating: $latches latches are not counted" }
puts [format "%-20s %8s %8s %8s" unit flops ungated gated%]
foreach unit [lsort [dict keys $flops_by_unit]] {
    set count [dict get $flops_by_unit $unit]
    set ungated [expr {[dict exists $ungated_by_unit $unit] ? [dict get $ungated_by_unit $unit] : 0}]
    puts [format "%-20s %8d %8d %8.1f" $unit $count $ungated [expr {100.0 * ($count - $ungated) / $count}]]
}
puts "gating: sources of the ungated clocks"
dict for {source count} $roots {
    puts [format "  %8d  %s" $count $source]
}
puts [format "gating: %.1f%% of the flops are gated, at least %.1f%%" $share $target]

if {[dict exists $roots unconnected] || [llength [dict filter $roots key {undriven*}]] || [llength [dict filter $roots key {deep*}]]} {
    fail "some clock pins could not be traced to a source"
}
if {$share < $target} {
    fail [format "%.1f%% of the flops are gated, below %.1f%%" $share $target]
}
puts "CHECK GATING PASS"
