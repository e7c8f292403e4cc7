# Ajuga-TRK synthesis
#
# gatesyn tools/synth.tcl OUT_FOLDER RTL_FILES..
# Reads FLOW_HOME, SIGNOFF_SDC_HELPER, SYNTH_THREADS and optionally SYNTH_STAGES from the environment.

set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# Read the slow corner, cells first for the units
puts "synth: reading libraries"
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef

# Bar cells the layout must not get
# Scan flops come in by the swap after the floorplan, and the plain latch clock gate has no test enable.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Free the clock gate with a test enable, which the library bars
unset_dont_use sg13g2_slgcp_1

# Read the RTL
puts "synth: reading [llength $sources] source files"
read_rtl -top ajuga_trk {*}$sources

# Name the resets
set_reset_inputs {rst_n port_rst_n}

# Keep registers as written
# The register check of sign-off pairs flops by name from reset on, so constant and equal flops stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates behind enables
set_clock_gating -cells sg13g2_slgcp_1

# Read the flow's constraints
read_sdc -read_dir [file dirname $env(SIGNOFF_SDC_HELPER)] constraints/flow.sdc

# Build
# SYNTH_STAGES names a folder for the inner stages, which guide the equivalence check and leave
# the netlist as it is.
set build_options {-effort medium}
if {[info exists env(SYNTH_STAGES)]} {
    lappend build_options -stages $env(SYNTH_STAGES)
}
puts "synth: building"
synthesize {*}$build_options

# Write the netlist and reports
write_netlist $out/ajuga_trk.v
write_hints $out/hints
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
puts "synth: wrote $out/ajuga_trk.v"
