# Timing repair on the routed layout

# Keep the routed layout as it was before the repair
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

# Extract with the technology LEF's cut resistance
source [file join [file dirname [info script]] .. flow cut_resistance.tcl]

# Repair setup, hold and limits on extracted wires
# Slack at global route is an estimate, and a few nets come out of detailed routing far longer
# than planned. Each round of this repair extracts, repairs and routes its changes again, and a
# round that makes timing worse is taken back.
set_propagated_clock [all_clocks]
# Sign-off times the slow corner with 1.12 times the capacitance that the extraction here reads,
# so setup keeps 250 ps and the limits 15 % in hand. With 150 ps and 10 %, sign-off still read
# -0.007 ns and an SRAM input 2.4 % over its slew limit.
# Run 17 stopped 0.09 ns short of the setup margin when a round gained too little, and sign-off
# then read -0.066 ns, so every gain now counts and slews are held to 1.5 ns as at placement.
repair_routed_timing -setup_margin 0.25 -hold_margin 0.03 -all_gains \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -cap_margin 15 -slew_margin 40]
report_worst_slack -max
report_worst_slack -min
