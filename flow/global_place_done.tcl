# Global placement follow-up

set flow_dir [file dirname [info script]]
source $flow_dir/read_capture_place.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/scan_enable_tree.tcl
