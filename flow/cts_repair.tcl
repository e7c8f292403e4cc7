# Timing repair behind the clock tree

# Read the constraints again
# With the tree built, port budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
puts "clock tree: constraints read again"

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the tree
report_clock_skew
report_worst_slack -max
report_worst_slack -min
