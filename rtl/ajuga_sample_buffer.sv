// Antenna sample buffer

module ajuga_sample_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid,
  input  logic [31:0]  data,
  output logic [31:0]  wcount,
  output logic         write_next,
  input  logic         rd_en,
  input  logic [8:0]   rd_addr,
  output logic [127:0] rd_raw,
  output logic         lo_men,
  output logic         lo_wen,
  output logic         hi_men,
  output logic         hi_wen,
  output logic [8:0]   lo_addr,
  output logic [8:0]   hi_addr,
  output logic [63:0]  lo_din,
  output logic [63:0]  hi_din,
  input  logic [63:0]  lo_dout,
  input  logic [63:0]  hi_dout
);

  logic [1:0]   beat;
  logic [95:0]  partial;
  logic [127:0] line;
  logic [8:0]   line_addr;
  logic         write_now;
  logic [2:0]   partial_clk;
  logic         line_clk;
  logic         count_clk;

  // count beats within the block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 2'd0;
    end else if (valid) begin
      beat <= beat + 2'd1;
    end
  end

  // collect the first three beats
  for (genvar word = 0; word < 3; word++) begin : g_partial
    logic [31:0] beat_data;

    ajuga_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid && beat == 2'(word)),
      .test_enable (scan_en),
      .gated_clk   (partial_clk[word])
    );

    always_ff @(posedge partial_clk[word]) begin
      beat_data <= data;
    end

    assign partial[32*word +: 32] = beat_data;
  end

  // latch the whole line with the fourth beat
  ajuga_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (valid && beat == 2'd3),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line <= {data, partial};
    line_addr <= wcount[8:0];
  end

  // announce the write one cycle ahead, then write and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_next <= 1'b0;
      write_now <= 1'b0;
    end else begin
      write_next <= valid && beat == 2'd3;
      write_now <= write_next;
    end
  end

  // Open the count gate in reset too. A two-state simulation can start with the reset already low,
  // and then only a clock edge applies it.
  ajuga_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (write_next || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      wcount <= 32'd0;
    end else begin
      wcount <= wcount + 32'd1;
    end
  end

  // share the memory pins between the line write and engine reads
  assign lo_men = write_now | rd_en;
  assign hi_men = write_now | rd_en;
  assign lo_wen = write_now;
  assign hi_wen = write_now;
  assign lo_addr = write_now ? line_addr : rd_addr;
  assign hi_addr = write_now ? line_addr : rd_addr;
  assign lo_din = line[63:0];
  assign hi_din = line[127:64];
  assign rd_raw = {hi_dout, lo_dout};

  // check that the engine keeps out of the write cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(write_now && rd_en));

endmodule
