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
# Sign-off times the slow corner with its maximum RC, about a tenth above the extraction here,
# so setup keeps 150 ps and the limits a tenth in hand.
repair_routed_timing -setup_margin 0.15 -hold_margin 0.03 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -cap_margin 10 -slew_margin 10]
report_worst_slack -max
report_worst_slack -min
