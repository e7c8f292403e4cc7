// Antenna sample buffer

module ajuga_sample_buffer
  import ajuga_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid,
  input  logic [31:0]  data,
  output logic [31:0]  wcount,
  output logic         write_next,
  input  logic         rd_en,
  input  logic [READ_ADDR_W-1:0] rd_addr,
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

  // count beats within the line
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

  // the write counter counts blocks, BLOCKS_PER_LINE a line
  always_ff @(posedge line_clk) begin
    line <= {data, partial};
    line_addr <= wcount[LINE_SHIFT +: 9];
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

  ajuga_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (write_next),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      wcount <= 32'd0;
    end else begin
      wcount <= wcount + 32'(BLOCKS_PER_LINE);
    end
  end

  // share the memory pins between the line write and engine reads
  // A block of 16 lanes reads both banks of its line. A block of 8 lanes is half a line, in the LO
  // bank for an even block and the HI bank for an odd one, and reads that bank only.
  logic       lo_read;
  logic       hi_read;
  logic [8:0] read_line;

  if (BLOCKS_PER_LINE == 1) begin : g_line_read
    assign lo_read = rd_en;
    assign hi_read = rd_en;
  end else begin : g_bank_read
    assign lo_read = rd_en & ~rd_addr[0];
    assign hi_read = rd_en & rd_addr[0];
  end

  assign read_line = rd_addr[LINE_SHIFT +: 9];
  assign lo_men = write_now | lo_read;
  assign hi_men = write_now | hi_read;
  assign lo_wen = write_now;
  assign hi_wen = write_now;
  assign lo_addr = write_now ? line_addr : read_line;
  assign hi_addr = write_now ? line_addr : read_line;
  assign lo_din = line[63:0];
  assign hi_din = line[127:64];
  assign rd_raw = {hi_dout, lo_dout};

  // check that the engine keeps out of the write cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(write_now && rd_en));

endmodule
