// Code word window

module ajuga_code_window
  import ajuga_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  // code memory port
  output logic               mem_req,
  output logic [8:0]         mem_addr,
  input  logic               mem_gnt,
  input  logic               mem_rvalid,
  input  logic [63:0]        mem_rdata,
  // next channel
  input  logic               next_start,
  input  logic               next_stop,
  input  logic [3:0]         next_sat,
  input  logic [10:0]        next_chip,
  output logic               next_ready,
  // running channel
  input  logic               run_switch,
  input  logic               run_stop,
  input  logic               run_update,
  input  logic signed [11:0] run_chip,
  output logic [WINDOW_BITS-1:0] run_bits,
  output logic               run_ready,
  output logic               busy
);

  // windows of three words: previous, current, following
  logic [63:0] run_word [3];
  logic [2:0]  run_valid;
  logic [4:0]  run_cur;
  logic [3:0]  run_sat;
  logic        run_live;
  logic [63:0] next_word [3];
  logic [2:0]  next_valid;
  logic [4:0]  next_cur;
  logic [3:0]  next_sat_held;
  logic        next_live;

  // fetch in flight
  logic        fetch_busy;
  logic        fetch_next;
  logic [4:0]  fetch_word;
  logic        fetch_stale;

  // chip offset of the running chip within the current word
  logic signed [12:0] run_diff;
  logic signed [12:0] run_fold;
  logic signed [7:0]  run_offset;
  logic [6:0]         cur_length;
  logic               advance;
  logic               need_prev;
  logic               need_next;

  always_comb begin
    run_diff = $signed({run_chip[11], run_chip}) - $signed({2'b00, run_cur, 6'd0});
    run_fold = run_diff;
    if (run_diff > 13'sd1023) begin
      run_fold = run_diff - 13'sd2046;
    end
    if (run_diff < -13'sd1023) begin
      run_fold = run_diff + 13'sd2046;
    end
    run_offset = run_fold[7:0];
  end

  assign cur_length = (run_cur == 5'd31) ? 7'd62 : 7'd64;
  assign advance = run_update & run_live & (run_offset >= $signed({1'b0, cur_length}));
  assign need_prev = run_offset < $signed(8'(CHIP_BEHIND));
  assign need_next = (run_offset + $signed(8'(CHIP_AHEAD))) >= $signed({1'b0, cur_length});
  assign run_ready = run_live & run_valid[1] & (run_valid[0] | ~need_prev) & (run_valid[2] | ~need_next);

  // chips in a row, chip 64*cur at bit 64; word 31 holds 62 chips
  // The window takes chips offset - CHIP_BEHIND to offset + CHIP_AHEAD of the row, for offsets
  // from -8 to 70.
  localparam int SPAN_LSB = 64 - 8 - CHIP_BEHIND;
  localparam int SPAN_MSB = 64 + 70 - CHIP_BEHIND + WINDOW_BITS - 1;

  logic [191:0] chip_row;
  logic [SPAN_MSB-SPAN_LSB:0] chip_span;
  logic [6:0]   span_shift;

  always_comb begin
    chip_row = {run_word[2], run_word[1], run_word[0]};
    if (run_cur == 5'd31) begin
      chip_row = {2'b00, run_word[2], run_word[1][61:0], run_word[0]};
    end
    if (run_cur == 5'd0) begin
      chip_row = {run_word[2], run_word[1], run_word[0][61:0], 2'b00};
    end
    chip_span = chip_row[SPAN_MSB:SPAN_LSB];
    span_shift = 7'(run_offset + 8'sd8);
  end

  assign run_bits = WINDOW_BITS'(chip_span >> span_shift);
  assign next_ready = next_live & (&next_valid);
  assign busy = fetch_busy;

  // pick the word to fetch, running channel first
  logic       pick;
  logic       pick_next;
  logic [4:0] pick_word;
  logic [3:0] pick_sat;

  always_comb begin
    pick = 1'b0;
    pick_next = 1'b0;
    pick_word = run_cur;
    pick_sat = run_sat;
    if (run_live && !run_valid[2]) begin
      pick = 1'b1;
      pick_word = run_cur + 5'd1;
    end else if (run_live && !run_valid[0]) begin
      pick = 1'b1;
      pick_word = run_cur - 5'd1;
    end else if (run_live && !run_valid[1]) begin
      pick = 1'b1;
    end else if (next_live && !next_valid[1]) begin
      pick = 1'b1;
      pick_next = 1'b1;
      pick_word = next_cur;
      pick_sat = next_sat_held;
    end else if (next_live && !next_valid[2]) begin
      pick = 1'b1;
      pick_next = 1'b1;
      pick_word = next_cur + 5'd1;
      pick_sat = next_sat_held;
    end else if (next_live && !next_valid[0]) begin
      pick = 1'b1;
      pick_next = 1'b1;
      pick_word = next_cur - 5'd1;
      pick_sat = next_sat_held;
    end
  end

  // issue one fetch at a time, never as a window is replaced
  logic window_move;
  logic fetch_start;
  logic fetch_clk;

  assign window_move = run_switch | run_stop | next_start | next_stop;
  assign fetch_start = !fetch_busy && pick && !window_move;

  ajuga_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_start),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr <= '0;
      fetch_next <= 1'b0;
    end else begin
      mem_addr <= {pick_sat, pick_word};
      fetch_next <= pick_next;
    end
  end

  // read the fetched word back from the address
  assign fetch_word = mem_addr[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req <= 1'b0;
      fetch_busy <= 1'b0;
      fetch_stale <= 1'b0;
    end else begin
      if (mem_req && mem_gnt) begin
        mem_req <= 1'b0;
      end
      if (mem_rvalid) begin
        fetch_busy <= 1'b0;
      end
      if (fetch_start) begin
        mem_req <= 1'b1;
        fetch_busy <= 1'b1;
        fetch_stale <= 1'b0;
      end
      if (fetch_busy && !fetch_next && (run_switch || run_stop)) begin
        fetch_stale <= 1'b1;
      end
      if (fetch_busy && fetch_next && (next_start || next_stop)) begin
        fetch_stale <= 1'b1;
      end
    end
  end

  logic take_run;
  logic take_next;

  assign take_run = mem_rvalid & fetch_busy & ~fetch_next & ~fetch_stale & run_live & ~run_switch;
  assign take_next = mem_rvalid & fetch_busy & fetch_next & ~fetch_stale & next_live;

  // window control
  logic [2:0] run_valid_step;
  logic [4:0] run_cur_step;
  logic [2:0] run_hit;
  logic [2:0] next_hit;

  always_comb begin
    run_valid_step = run_valid;
    run_cur_step = run_cur;
    if (advance) begin
      run_valid_step = {1'b0, run_valid[2:1]};
      run_cur_step = run_cur + 5'd1;
    end
    for (int s = 0; s < 3; s++) begin
      run_hit[s] = take_run & (fetch_word == 5'(run_cur_step + 5'(s) - 5'd1));
      next_hit[s] = take_next & (fetch_word == 5'(next_cur + 5'(s) - 5'd1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= '0;
      run_cur <= '0;
      run_sat <= '0;
      run_live <= 1'b0;
      next_valid <= '0;
      next_cur <= '0;
      next_sat_held <= '0;
      next_live <= 1'b0;
    end else begin
      if (run_switch) begin
        run_valid <= next_valid;
        run_cur <= next_cur;
        run_sat <= next_sat_held;
        run_live <= 1'b1;
        next_live <= 1'b0;
      end else begin
        run_valid <= run_valid_step | run_hit;
        run_cur <= run_cur_step;
        if (run_stop) begin
          run_live <= 1'b0;
        end
        next_valid <= next_valid | next_hit;
        if (next_stop) begin
          next_live <= 1'b0;
        end
        if (next_start) begin
          next_valid <= '0;
          next_cur <= next_chip[10:6];
          next_sat_held <= next_sat;
          next_live <= 1'b1;
        end
      end
    end
  end

  // window words, each behind its own gates
  // An advance shifts words 1 and 2 down, and word 2 keeps its value until a fetch replaces it.
  for (genvar s = 0; s < 3; s++) begin : g_word
    logic        run_clk;
    logic        next_clk;
    logic        run_shift;
    logic [63:0] run;
    logic [63:0] next;

    assign run_shift = advance && s < 2;

    ajuga_clock_gate u_run_gate (
      .clk         (clk),
      .enable      (run_switch || run_shift || run_hit[s]),
      .test_enable (scan_en),
      .gated_clk   (run_clk)
    );

    ajuga_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (!run_switch && next_hit[s]),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    if (s < 2) begin : g_shift
      always_ff @(posedge run_clk) begin
        if (run_switch) begin
          run <= next_word[s];
        end else if (run_hit[s]) begin
          run <= mem_rdata;
        end else begin
          run <= run_word[s + 1];
        end
      end
    end else begin : g_last
      always_ff @(posedge run_clk) begin
        if (run_switch) begin
          run <= next_word[s];
        end else begin
          run <= mem_rdata;
        end
      end
    end

    always_ff @(posedge next_clk) begin
      next <= mem_rdata;
    end

    assign run_word[s] = run;
    assign next_word[s] = next;
  end

  // a boundary moves the chip by at most three chips, so the offset stays in the row
  assert property (@(posedge clk) disable iff (!rst_n) !run_live || (run_offset >= -8'sd8 && run_offset <= 8'sd70));
  assert property (@(posedge clk) disable iff (!rst_n) !run_switch || next_ready);

endmodule
