# Netlist of a layout

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Read the layout
puts "netlist: reading $::env(LAYOUT_DEF)"
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)

# Write it without fillers and supply pins
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} $::env(NETLIST)
puts "netlist: wrote $::env(NETLIST)"
