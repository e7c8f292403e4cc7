# Ajuga-TRK constraints shared by every mode
#
# The including file sets mode to func, shift or flow before sourcing this one.

set clk_period [expr {$mode eq "shift" ? 40.0 : 8.0}]
set port_clk_period 40.0

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register port clock
create_clock -name port_clk -period $port_clk_period [get_ports port_clk]
set_clock_uncertainty -setup 0.25 [get_clocks port_clk]
set_clock_uncertainty -hold 0.05 [get_clocks port_clk]

# Crossings between clk and port_clk
# The two clocks are asynchronous. Every crossing passes a synchronizer or is held stable by the
# request and acknowledge handshake, so only its wire length is bounded, with no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks port_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks port_clk]
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks clk]

# Register port accesses to the code memories
# The core side of the register port holds the address, data, write flag and mask of an access one
# cycle before it requests a memory and keeps them until the access ends, as an assertion in the
# register block checks. They reach the four code memories across the die, so they are timed to
# those pins over two cycles, with hold kept at the launching edge. The state memory takes them
# through the state controller's pin registers, in one cycle.
set port_access [get_cells {u_csr.half* u_csr.write* u_csr.word_addr*}]
set port_memories [get_cells {u_pcode.u_macro u_dcode.u_macro u_ovl.u_macro u_sym.u_macro}]
set port_memory_pins [get_pins -of_objects $port_memories -filter "direction == input"]
set_multicycle_path 2 -setup -from $port_access -to $port_memory_pins
set_multicycle_path 1 -hold -from $port_access -to $port_memory_pins

# Test mode
if {$mode eq "func"} {
    # Hold scan off in the functional mode, so that scan muxes and the reset bypass are not timed.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
    # Hold shift on in the shift mode, so that only the chains and the bypassed resets are timed.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Mean clock arrival
# The sign-off session defines the helper itself. Elsewhere the make include names the file.
if {[info commands at_mean_arrival] eq ""} {
    source $env(SIGNOFF_SDC_HELPER)
}
set core_edge [at_mean_arrival clk]
set port_edge [at_mean_arrival port_clk]

# Antenna samples, west
set sample_inputs [get_ports ant*]
set_input_delay {*}$core_edge -max 3.2 $sample_inputs
set_input_delay {*}$core_edge -min 0.0 $sample_inputs

# Dump stream, east
set dump_inputs [get_ports dump_* -filter "direction == input"]
set dump_outputs [get_ports dump_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 4.0 $dump_inputs
set_input_delay {*}$core_edge -min 0.0 $dump_inputs
set_output_delay {*}$core_edge -max 4.4 $dump_outputs
set_output_delay {*}$core_edge -min 0.0 $dump_outputs

# Register port, north
set port_inputs [get_ports {port_req port_write port_addr[*] port_wdata[*]}]
set port_outputs [get_ports port_* -filter "direction == output"]
set_input_delay {*}$port_edge -max 18.0 $port_inputs
set_input_delay {*}$port_edge -min 0.0 $port_inputs
set_output_delay {*}$port_edge -max 18.0 $port_outputs
set_output_delay {*}$port_edge -min 0.0 $port_outputs

# Scan, south
# Chain 31 runs on port_clk and chains 0 to 30 on clk. Budgets are a quarter of each clock's period.
set scan_core_inputs [get_ports {scan_en scan_mode}]
set scan_core_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend scan_core_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend scan_core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max [expr {0.25 * $clk_period}] $scan_core_inputs
set_input_delay {*}$core_edge -min 0.0 $scan_core_inputs
set_output_delay {*}$core_edge -max [expr {0.25 * $clk_period}] $scan_core_outputs
set_output_delay {*}$core_edge -min 0.0 $scan_core_outputs

set scan_port_inputs [get_ports {scan_in[31]}]
set scan_port_outputs [get_ports {scan_out[31]}]
set_input_delay {*}$port_edge -max [expr {0.25 * $port_clk_period}] $scan_port_inputs
set_input_delay {*}$port_edge -min 0.0 $scan_port_inputs
set_output_delay {*}$port_edge -max [expr {0.25 * $port_clk_period}] $scan_port_outputs
set_output_delay {*}$port_edge -min 0.0 $scan_port_outputs

# Resets
# Both resets are asserted asynchronously and released through synchronizers, so they carry no
# budget. Their wires are bounded like the crossings, with no hold check.
set reset_inputs [get_ports {rst_n port_rst_n}]
set_max_delay 8.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
