// Ajuga-TRK dump buffer

module ajuga_dump_buffer
  import ajuga_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  reserve,
  input  logic [CHANNEL_W-1:0]  reserve_channel,
  input  logic [127:0]          reserve_header,
  input  logic                  fill,
  input  logic [SUMS*ACC_W-1:0] fill_totals,
  output logic [15:0]           fill_sequence,
  output logic [CHANNEL_W-1:0]  fill_channel,
  output logic                  dump_valid,
  output logic                  dump_last,
  output logic [63:0]           dump_data,
  input  logic                  dump_ready,
  output logic                  release_dump,
  output logic                  lost_inc,
  output logic                  empty
);

  localparam int PACKED_W = SUMS * ACC_W;
  localparam int QUEUE_W = 1 + 16 + CHANNEL_W;

  logic [127:0]          header_store;
  logic [PACKED_W-1:0]   total_store;
  logic                  allocated;
  logic                  complete;
  logic                  complete_next;
  logic [DUMP_BEATS-1:0] beat;
  logic [CHANNELS_PER_ENGINE-1:0] lost;
  logic                  accept;
  logic                  filling;
  logic                  take;
  logic                  finish;
  logic [QUEUE_W-1:0]    queue [LOOP_QUEUE_DEPTH];
  logic [1:0]            queue_count;
  logic                  fill_kept;
  logic                  header_clk;
  logic                  total_clk;

  // a dump takes the buffer when it is issued, or is lost
  // The header is stored at once, the totals follow with the accumulate. A dump may take the
  // buffer in the cycle that the last beat of the one before leaves, because that beat is a tap.
  assign take = dump_valid && dump_ready;
  assign finish = take && beat[DUMP_BEATS-1];
  assign accept = reserve && (!allocated || finish);
  assign filling = fill && fill_kept;

  // tell the engine when a dump no longer holds the buffer
  assign release_dump = finish || (reserve && !accept);

  // store the header with the lost flag of its channel in bit 9
  ajuga_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  ajuga_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (filling),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge header_clk) begin
    header_store <= {reserve_header[127:10], lost[reserve_channel], reserve_header[8:0]};
  end

  always_ff @(posedge total_clk) begin
    total_store <= fill_totals;
  end

  // set the lost flag for a dropped dump, clear it once a dump carries it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= '0;
      lost_inc <= 1'b0;
    end else begin
      if (reserve) begin
        lost[reserve_channel] <= !accept;
      end
      lost_inc <= reserve && !accept;
    end
  end

  // queue the sequence number and channel of each dump in flight
  // A dump costs a loop credit, so no more than LOOP_QUEUE_DEPTH dumps are ever in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, reserve} - {1'b0, fill};
    end
  end

  // clock an entry when it takes the new dump or moves up
  for (genvar i = 0; i < LOOP_QUEUE_DEPTH; i++) begin : g_queue
    logic               entry_clk;
    logic               entry_write;
    logic               entry_shift;
    logic [QUEUE_W-1:0] entry;

    assign entry_write = reserve && queue_count - {1'b0, fill} == 2'(i);
    assign entry_shift = fill && i + 1 < LOOP_QUEUE_DEPTH;

    ajuga_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write || entry_shift),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_write) begin
        entry <= {accept, reserve_header[31:16], reserve_channel};
      end else begin
        entry <= queue[(i + 1) % LOOP_QUEUE_DEPTH];
      end
    end

    assign queue[i] = entry;
  end

  assign {fill_kept, fill_sequence, fill_channel} = queue[0];

  // hold the dump from its issue to its last beat, step through the beats
  assign complete_next = (complete && !finish) || filling;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated <= 1'b0;
      complete <= 1'b0;
      beat <= DUMP_BEATS'(1);
      dump_valid <= 1'b0;
    end else begin
      allocated <= (allocated && !finish) || accept;
      complete <= complete_next;
      if (take) begin
        beat <= {beat[DUMP_BEATS-2:0], beat[DUMP_BEATS-1]};
      end
      dump_valid <= complete_next;
    end
  end

  assign dump_last = beat[DUMP_BEATS-1];
  assign empty = !allocated;

  // select the current beat, taps sign-extended in both halves
  always_comb begin
    dump_data = 64'd0;
    if (beat[0]) begin
      dump_data |= header_store[63:0];
    end
    if (beat[1]) begin
      dump_data |= header_store[127:64];
    end
    for (int j = 0; j < TAPS; j++) begin
      logic [ACC_W-1:0] tap_i;
      logic [ACC_W-1:0] tap_q;
      tap_i = total_store[ACC_W*(2*j) +: ACC_W];
      tap_q = total_store[ACC_W*(2*j+1) +: ACC_W];
      if (beat[j+2]) begin
        dump_data |= {{(32-ACC_W){tap_q[ACC_W-1]}}, tap_q, {(32-ACC_W){tap_i[ACC_W-1]}}, tap_i};
      end
    end
  end

  // a dump is filled only into a buffer that it holds and that is not yet complete
  assert property (@(posedge clk) disable iff (!rst_n) !filling || (allocated && !complete));

  // one beat at a time, in-flight dumps within the loop credits
  assert property (@(posedge clk) disable iff (!rst_n) beat != '0 && (beat & (beat - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) !reserve || fill || queue_count < 2'(LOOP_QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) !fill || queue_count != 2'd0);

endmodule
