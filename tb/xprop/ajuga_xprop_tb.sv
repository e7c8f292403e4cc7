// Unknowns on the control outputs after reset

module ajuga_xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 8.0;
  localparam real PORT_PERIOD = 40.0;
  localparam int RESET_PORT_CYCLES = 16;
  localparam int QUIET_CYCLES = 4000;
  localparam int ACK_TIMEOUT = 200;
  localparam int PRINTED_FAILURES = 20;

  localparam logic [15:0] ADDR_ID = 16'h2000;
  localparam logic [15:0] ADDR_STATUS = 16'h2001;
  localparam logic [15:0] ADDR_K1 = 16'h2010;
  localparam logic [15:0] ADDR_OVL_LEN = 16'h2020;
  localparam logic [31:0] ID_VALUE = 32'h414A_5401;

  // Ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ant0_valid = 1'b0;
  logic [31:0] ant0_data = 'x;
  logic ant1_valid = 1'b0;
  logic [31:0] ant1_data = 'x;
  wire dump_tvalid;
  wire [63:0] dump_tdata;
  wire dump_tlast;
  logic dump_tready = 1'b1;
  logic port_clk = 1'b0;
  logic port_rst_n = 1'b0;
  logic port_req = 1'b0;
  logic port_write = 1'bx;
  logic [15:0] port_addr = 'x;
  logic [31:0] port_wdata = 'x;
  wire port_ack;
  wire [31:0] port_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [31:0] scan_in = 'x;
  wire [31:0] scan_out;

  ajuga_trk dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ant0_valid  (ant0_valid),
    .ant0_data   (ant0_data),
    .ant1_valid  (ant1_valid),
    .ant1_data   (ant1_data),
    .dump_tvalid (dump_tvalid),
    .dump_tdata  (dump_tdata),
    .dump_tlast  (dump_tlast),
    .dump_tready (dump_tready),
    .port_clk    (port_clk),
    .port_rst_n  (port_rst_n),
    .port_req    (port_req),
    .port_write  (port_write),
    .port_addr   (port_addr),
    .port_wdata  (port_wdata),
    .port_ack    (port_ack),
    .port_rdata  (port_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  // The port clock starts off the core clock's edges, as an asynchronous clock would.

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #13.7;
    forever #(PORT_PERIOD / 2.0) port_clk = ~port_clk;
  end

  // Failure count

  int failures = 0;
  int checked_cycles = 0;
  bit watching = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= PRINTED_FAILURES) $display("XPROP FAIL at %0t: %s", $realtime, message);
  endfunction

  // Check the control outputs at every core clock edge once the resets are released
  // Each output is reported at its first unknown and then counted.
  int unknown_cycles [string];

  function automatic void watch(string name, logic [31:0] value, bit unknown);
    if (!unknown) return;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      fail($sformatf("%s is %0h, the first unknown cycle", name, value));
    end
    unknown_cycles[name]++;
  endfunction

  // Watch the control outputs
  // scan_out carries the last flop of each stitched chain, a data register without reset, so it is
  // no control output and may be unknown in the functional mode.
  always @(negedge clk) begin
    if (watching) begin
      checked_cycles++;
      watch("dump_tvalid", 32'(dump_tvalid), $isunknown(dump_tvalid));
      watch("dump_tlast", 32'(dump_tlast), $isunknown(dump_tlast));
      watch("port_ack", 32'(port_ack), $isunknown(port_ack));
      if (dump_tvalid === 1'b1) fail("dump_tvalid rose with no channel enabled");
    end
  end

  function automatic void report_unknowns();
    foreach (unknown_cycles[name])
      $display("xprop: %s unknown in %0d of %0d cycles", name, unknown_cycles[name], checked_cycles);
  endfunction

  // Register port access
  // Address and data are driven only while the request is up, and are unknown otherwise.
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited = 0;
    @(negedge port_clk);
    port_write = write;
    port_addr = addr;
    port_wdata = write ? wdata : 'x;
    port_req = 1'b1;
    do begin
      @(negedge port_clk);
      waited++;
    end while (port_ack !== 1'b1 && waited < ACK_TIMEOUT);
    rdata = port_rdata;
    if (port_ack !== 1'b1) fail($sformatf("no port_ack for %s at %h (port_ack %b)", write ? "write" : "read", addr, port_ack));
    else if ($isunknown(port_rdata)) fail($sformatf("port_rdata is %h at %h while acknowledged", port_rdata, addr));
    port_req = 1'b0;
    port_write = 1'bx;
    port_addr = 'x;
    port_wdata = 'x;
    waited = 0;
    do begin
      @(negedge port_clk);
      waited++;
    end while (port_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (port_ack !== 1'b0) fail($sformatf("port_ack stays %b after the request at %h", port_ack, addr));
  endtask

  task automatic expect_read(logic [15:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    access(0, addr, 'x, data);
    if (data !== expected) fail($sformatf("%s: read %h at %h, expected %h", what, data, addr, expected));
    else $display("xprop: %s reads %h", what, data);
  endtask

  task automatic write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    access(1, addr, data, unused);
  endtask

  // Hold the design's assertions off until the core has taken the reset at a clk edge
  initial begin
    $assertoff;
    repeat (4) @(posedge clk);
    $asserton;
  end

  // Run

  initial begin
    $timeformat(-9, 1, " ns", 10);
    $display("xprop: resets held for %0d port cycles", RESET_PORT_CYCLES);
    repeat (RESET_PORT_CYCLES) @(posedge port_clk);
    #7;
    rst_n = 1'b1;
    port_rst_n = 1'b1;
    watching = 1;
    $display("xprop: resets released at %0t", $realtime);

    repeat (QUIET_CYCLES) @(posedge clk);
    $display("xprop: %0d cycles after reset checked, %0d failures", checked_cycles, failures);

    // Register port: registers and a code memory word
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_STATUS, 32'h7, "STATUS");
    write(ADDR_K1, 32'h1234_5678);
    expect_read(ADDR_K1, 32'h1234_5678, "K1");
    write(ADDR_OVL_LEN + 3, 32'h0000_0123);
    expect_read(ADDR_OVL_LEN + 3, 32'h0000_0123, "OVL_LEN3");
    write(16'h0005, 32'hA5C3_0F96);
    expect_read(16'h0005, 32'hA5C3_0F96, "pilot code word");
    repeat (100) @(posedge clk);

    $display("xprop: %0d cycles checked, %0d failures", checked_cycles, failures);
    report_unknowns();
    if (failures == 0) $display("XPROP PASS");
    else $error("XPROP FAIL: %0d failures", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #(2_000_000);
    $error("XPROP FAIL: watchdog expired");
    $finish;
  end

endmodule
