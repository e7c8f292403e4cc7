# Hand-off views of one corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
set libraries [dict create \
    slow sg13g2_stdcell_slow_1p08V_125C.lib \
    fast sg13g2_stdcell_fast_1p32V_m40C.lib \
    typ sg13g2_stdcell_typ_1p20V_25C.lib]
set views [dict create slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C]

# Read the final layout at this corner alone
# Each corner is written in a session of its own, since a model written with several corners
# loaded takes the slow clock-to-output at the fast corner too.
read_liberty $platform/lib/[dict get $libraries $corner]
read_liberty $::env(SRAM_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_[dict get $views $corner].lib
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Write the mode's constraints with every value resolved, once
# The constraint files take the mean clock arrival from a helper of the sign-off tools, which
# the chip's own tools need not have.
if {$corner eq "slow"} {
    write_sdc -no_timestamp $out/ajuga_trk_$mode.sdc
    puts "handoff: wrote $out/ajuga_trk_$mode.sdc"
}
if {$mode ne "func"} {
    exit
}

read_spef $::env(FINAL_SPEF)

# Take the driving cells off the inputs
# With them, the clock port's driver enters every arc of the model, and the chip's own drivers
# would be counted twice.
set_drive 0 [all_inputs]

# Write the timing model
write_timing_model -library_name ajuga_trk_$corner $out/ajuga_trk_$corner.lib
puts "handoff: wrote $out/ajuga_trk_$corner.lib"

# Write the abstract and pin order once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/ajuga_trk.lef
    puts "handoff: wrote $out/ajuga_trk.lef"

    set block [ord::get_db_block]
    set die [$block getDieArea]
    set channel [open $out/ajuga_trk.pins.csv w]
    puts $channel "pin,direction,edge,layer,x_um,y_um"
    foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
        set bterm [$block findBTerm $name]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set distances [dict create \
                    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
                set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
                puts $channel [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
                    $edge [[$box getTechLayer] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            }
        }
    }
    close $channel
    puts "handoff: wrote $out/ajuga_trk.pins.csv"
}
