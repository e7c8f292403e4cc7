`verilator_config

// Count toggles in the block alone
// Tracing any variable of the testbench trips an internal error of Verilator 5.046 at its
// fork, so the testbench files are left out by name rather than by scope.
tracing_off -file "*/ajuga_trk_tb.sv"
tracing_off -file "*/ajuga_tb_pkg.sv"
tracing_off -file "*/ajuga_model_pkg.sv"
tracing_off -file "*/ajuga_power_tb.sv"

