# Netlist from a layout database

read_db $::env(LAYOUT_ODB)
write_verilog $::env(LAYOUT_NETLIST)
puts "write_netlist: wrote $::env(LAYOUT_NETLIST)"
