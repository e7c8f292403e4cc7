// Dump streamer

module ajuga_dump_streamer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // engine dump buffers, engine e in slice e
  input  logic [1:0]   engine_valid,
  input  logic [127:0] engine_data,
  input  logic [1:0]   engine_last,
  output logic [1:0]   engine_ready,
  // AXI4-Stream output
  output logic         dump_tvalid,
  output logic [63:0]  dump_tdata,
  output logic         dump_tlast,
  input  logic         dump_tready
);

  logic        busy;
  logic        source;
  logic        turn;
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_last;
  logic        take;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_last;
  logic        out_free;
  logic        out_load;
  logic        spare_load;
  logic        out_clk;
  logic        spare_clk;

  // choose the next engine, alternating between the two
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      source <= 1'b0;
      turn <= 1'b0;
    end else if (!busy) begin
      if (engine_valid[turn]) begin
        busy <= 1'b1;
        source <= turn;
      end else if (engine_valid[~turn]) begin
        busy <= 1'b1;
        source <= ~turn;
      end
    end else if (take && in_last) begin
      busy <= 1'b0;
      turn <= ~source;
    end
  end

  assign in_valid = engine_valid[source];
  assign in_data = engine_data[64*source +: 64];
  assign in_last = engine_last[source];

  // accept beats while the spare register is empty
  assign engine_ready[0] = busy && source == 1'b0 && !spare_valid;
  assign engine_ready[1] = busy && source == 1'b1 && !spare_valid;
  assign take = busy && !spare_valid && in_valid;

  // output register with a spare beat behind it
  assign out_free = !dump_tvalid || dump_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_tvalid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_free) begin
        dump_tvalid <= spare_valid || take;
      end
      if (spare_valid && out_free) begin
        spare_valid <= 1'b0;
      end else if (spare_load) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // load the output beat and the spare beat only when they change
  assign out_load = out_free && (spare_valid || take);
  assign spare_load = take && !out_free;

  ajuga_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  ajuga_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    if (spare_valid) begin
      dump_tdata <= spare_data;
    end else begin
      dump_tdata <= in_data;
    end
  end

  // Reset the last flag, a control output that must be known from reset on
  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_tlast <= 1'b0;
    end else if (spare_valid) begin
      dump_tlast <= spare_last;
    end else begin
      dump_tlast <= in_last;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
    spare_last <= in_last;
  end

  // check that an engine holds its beats and sends a dump without gaps
  for (genvar engine = 0; engine < 2; engine++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !$past(engine_valid[engine] && !engine_ready[engine]) || engine_valid[engine]);
    assert property (@(posedge clk) disable iff (!rst_n)
      !$past(engine_valid[engine] && engine_ready[engine] && !engine_last[engine]) || engine_valid[engine]);
  end

endmodule
