// Antenna sample buffer

module ajuga_sample_buffer (
  input  logic         clk,
  input  logic         rst_n,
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

  // count beats within the block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 2'd0;
    end else if (valid) begin
      beat <= beat + 2'd1;
    end
  end

  // collect the first three beats
  always_ff @(posedge clk) begin
    if (valid && beat == 2'd0) begin
      partial[31:0] <= data;
    end
    if (valid && beat == 2'd1) begin
      partial[63:32] <= data;
    end
    if (valid && beat == 2'd2) begin
      partial[95:64] <= data;
    end
  end

  // latch the whole line with the fourth beat
  always_ff @(posedge clk) begin
    if (valid && beat == 2'd3) begin
      line <= {data, partial};
      line_addr <= wcount[8:0];
    end
  end

  // announce the write one cycle ahead, then write and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_next <= 1'b0;
      write_now <= 1'b0;
      wcount <= 32'd0;
    end else begin
      write_next <= valid && beat == 2'd3;
      write_now <= write_next;
      if (write_next) begin
        wcount <= wcount + 32'd1;
      end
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
