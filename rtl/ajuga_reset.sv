// Reset synchronizers

module ajuga_reset (
  input  logic clk,
  input  logic port_clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_mode,
  output logic core_rst_n,
  output logic dump_rst_n,
  output logic port_domain_rst_n,
  output logic core_rst_n_port,
  output logic port_rst_n_core
);

  logic core_release;
  logic core_edge_release;
  logic port_release;
  logic core_release_port;

  // release each reset in its own clock
  ajuga_sync u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_release)
  );

  ajuga_sync u_port_sync (
    .clk   (port_clk),
    .rst_n (port_rst_n),
    .d     (1'b1),
    .q     (port_release)
  );

  // assert the core reset at a clk edge
  // Registers that a reset cleared between edges would move the memory pins inside a macro's
  // setup window, so the core sees rst_n only at an edge. The dump stream alone is cleared at
  // once, and it is released with the rest of the core.
  ajuga_sync u_core_edge_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_release),
    .q     (core_edge_release)
  );

  // copy each reset into the other clock
  // Each side takes the other's reset from a register of the other clock, so that neither reset
  // pin reaches the other clock between its edges. The core's copy of the port reset is
  // synchronized where it is used.
  ajuga_sync u_core_to_port_sync (
    .clk   (port_clk),
    .rst_n (port_domain_rst_n),
    .d     (core_edge_release),
    .q     (core_release_port)
  );

  // bypass the synchronizers in test mode
  assign core_rst_n = scan_mode ? rst_n : core_edge_release;
  assign dump_rst_n = scan_mode ? rst_n : core_release & core_edge_release;
  assign port_domain_rst_n = scan_mode ? port_rst_n : port_release;
  assign core_rst_n_port = scan_mode ? rst_n : core_release_port;
  assign port_rst_n_core = scan_mode ? port_rst_n : port_release;

endmodule
