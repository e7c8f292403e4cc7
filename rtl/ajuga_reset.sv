// Reset synchronizers

module ajuga_reset (
  input  logic clk,
  input  logic port_clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_mode,
  output logic core_rst_n,
  output logic port_domain_rst_n,
  output logic core_rst_n_port,
  output logic port_rst_n_core
);

  logic core_release;
  logic port_release;
  logic core_release_port;
  logic port_release_core;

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

  // copy each reset into the other clock
  ajuga_sync u_core_to_port_sync (
    .clk   (port_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_release_port)
  );

  ajuga_sync u_port_to_core_sync (
    .clk   (clk),
    .rst_n (port_rst_n),
    .d     (1'b1),
    .q     (port_release_core)
  );

  // bypass the synchronizers in test mode
  assign core_rst_n = scan_mode ? rst_n : core_release;
  assign port_domain_rst_n = scan_mode ? port_rst_n : port_release;
  assign core_rst_n_port = scan_mode ? rst_n : core_release_port;
  assign port_rst_n_core = scan_mode ? port_rst_n : port_release_core;

endmodule
