# Power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps are the block's supply pins. At a pitch of 120 um, two straps of 6 um and their
# spacing take 10 of every 52 TopMetal1 tracks, so 42 stay free for signals crossing the SRAM rows.
# Metal5 straps over the rows of cells left the rails' via stacks unrepairable (PDN-0179), so the
# rails join TopMetal1 directly and Metal5 carries supply over the SRAMs alone.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 120.0 -offset 30.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The macros' supply pins run upright on Metal4, which the core grid never reaches. Metal5 straps
# cross them at a pitch that puts a strap of each net over the 39 um band of VDD! pins.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE \
    -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 30.24 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
