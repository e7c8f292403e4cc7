# Setup repair on the placement

# Repair setup before legalization
# Electrical repair leaves weak drivers on long nets within the Liberty limits (2.5 ns, 0.3 pF), and
# the worst of them sit on late paths. Their repair here, not only behind the tree, keeps the
# placement's slack near what the tree stage can close.
estimate_parasitics -placement

# Keep delay gates out of this repair
# Setup repair ends with a short hold pass at the SRAM inputs, and the floorplan check takes the
# library's delay gates (sg13g2_dlygate*) for latches. Hold is repaired behind the tree anyway.
set delay_gates [get_lib_cells */sg13g2_dlygate*]
set_dont_use $delay_gates
repair_timing_helper -setup
unset_dont_use $delay_gates
