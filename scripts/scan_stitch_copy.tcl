# Scan stitch of a placed copy

read_db $::env(LAYOUT_ODB)
source flow/scan_stitch.tcl

# Write the stitched copy
set out $::env(STITCHED_DIR)
write_db $out/stitched.odb
write_def $out/stitched.def
write_verilog $out/stitched.v
puts "scan copy: wrote $out/stitched.odb, .def and .v"
