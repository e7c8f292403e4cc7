// Block NCO and turn control

module ajuga_nco
  import ajuga_pkg::*;
#(parameter int ENGINE = 0) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [31:0]        wcount,
  input  logic [175:0]       ovl_len,
  // state forwards
  input  logic               fwd_valid,
  input  logic [8:0]         fwd_addr,
  input  logic [63:0]        fwd_data,
  input  logic [63:0]        fwd_mask,
  // next channel
  input  logic               next_locked,
  input  logic               next_ready,
  input  logic [CHANNEL_W-1:0] next_channel,
  input  logic [31:0]        next_block,
  input  logic [15:0]        next_age,
  input  logic [63:0]        next_word0,
  input  logic [63:0]        next_word1,
  input  logic [63:0]        next_word2,
  input  logic [63:0]        next_word4,
  input  logic [15:0]        next_tag,
  input  logic [15:0]        next_sfrom,
  input  logic [5:0]         next_slen,
  input  logic [3:0]         next_sat,
  input  logic               next_first_boundary,
  input  logic               next_free,
  input  logic [CHANNELS_PER_ENGINE-1:0] parking,
  // running and leaving channel
  output logic               run_valid,
  output logic [CHANNEL_W-1:0] run_channel,
  output logic               switch_take,
  output logic               release_take,
  output logic               out_first_boundary,
  output logic [CHANNEL_W-1:0] out_channel,
  output logic [63:0]        out_word0,
  output logic [63:0]        out_word1,
  output logic [63:0]        out_word2,
  output logic [31:0]        out_word3,
  output logic               out_capped,
  output logic               switch_pending,
  // windows
  output logic               window_switch,
  output logic               window_stop,
  output logic               code_update,
  output logic               overlay_step,
  output logic               symbol_step,
  output logic [3:0]         run_sat,
  output logic [11:0]        run_overlay_length,
  input  logic               pilot_ready,
  input  logic               data_ready,
  input  logic [2:0]         overlay_valid,
  input  logic [2:0]         symbol_valid,
  // slot issue
  input  logic               slot_free,
  input  logic [WRAP_W-1:0]  slot_wrap_lane,
  output logic               issue,
  output logic [1:0]         issue_kind,
  output logic               issue_switch,
  output logic               issue_discard,
  output logic [31:0]        theta,
  output logic [31:0]        omega,
  output logic signed [11:0] chip,
  output logic [31:0]        frac,
  output logic [31:0]        rate,
  output logic [2:0]         sper,
  output logic [15:0]        k,
  output logic [31:0]        issue_block,
  output logic [WRAP_W-1:0]  wrap_lane,
  output logic [LANES:0][MULTIPLE_W-1:0] rate_multiple,
  output logic [LANES:0][31:0] omega_multiple,
  output logic               header_ready,
  output logic [31:0]        header_theta,
  output logic [31:0]        header_frac,
  output logic [31:0]        header_index,
  output logic [15:0]        header_k,
  // loop credits
  input  logic               loop_pop,
  output logic [1:0]         credits,
  // dump buffer
  input  logic               dump_release
);

  localparam logic [2:0] MODE_RUN = 3'd0;
  localparam logic [2:0] MODE_LANE = 3'd1;
  localparam logic [2:0] MODE_MULTIPLE = 3'd2;
  localparam logic [2:0] MODE_BOUNDARY = 3'd3;
  localparam logic [2:0] MODE_RATE = 3'd4;
  localparam logic [2:0] MODE_VIRTUAL = 3'd5;
  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_FIRST = 2'd1;
  localparam logic [1:0] KIND_SECOND = 2'd2;
  localparam logic signed [44:0] PERIOD = 45'sd2046 <<< 32;
  localparam logic [0:0] ENGINE_BIT = 1'(ENGINE);

  // running channel
  logic        s0_valid;
  logic [CHANNEL_W-1:0] s0_channel;
  logic [10:0] ovl;
  logic [10:0] sym;
  logic [5:0]  iper;
  logic [5:0]  len;
  logic [31:0] nomega;
  logic [31:0] nrate;
  logic [15:0] tag;
  logic [15:0] sfrom;
  logic [5:0]  slen;
  logic        first_boundary;
  logic        virtual_state;
  logic [2:0]  mode;
  logic [TURN_COUNT_W-1:0] turn_count;
  logic        discard_pending;
  logic [31:0] block;

  assign run_valid = s0_valid;
  assign run_channel = s0_channel;

  // block step
  logic signed [43:0] phase;
  logic signed [44:0] step_sum;
  logic               wrap;
  logic signed [43:0] step_phase;
  logic               boundary;

  assign phase = {chip, frac};
  assign step_sum = $signed({phase[43], phase}) + $signed(45'({rate, LANE_SHIFT'(0)}));
  assign wrap = step_sum >= PERIOD;
  assign step_phase = wrap ? 44'(step_sum - PERIOD) : step_sum[43:0];
  assign boundary = wrap & ~virtual_state & ({1'b0, iper} + 7'd1 == {1'b0, len});

  // boundary and virtual start states
  // The lane multiples of the rates are registered a cycle ahead of their use to keep the mux
  // out of the wide phase sums.
  logic [MULTIPLE_W-1:0] lane_rate_pick;
  logic [31:0]        lane_omega_pick;
  logic [MULTIPLE_W-1:0] lane_rate_held;
  logic [31:0]        lane_omega;
  logic signed [43:0] boundary_phase;
  logic signed [43:0] virtual_phase;
  logic [31:0]        boundary_theta;
  logic [31:0]        virtual_theta;

  assign lane_rate_pick = wrap_lane[LANE_SHIFT] ? rate_multiple[LANES] : rate_multiple[wrap_lane[LANE_SHIFT-1:0]];
  assign lane_omega_pick = wrap_lane[LANE_SHIFT] ? omega_multiple[LANES] : omega_multiple[wrap_lane[LANE_SHIFT-1:0]];

  logic               lane_clk;

  ajuga_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (mode == MODE_MULTIPLE || mode == MODE_RATE),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_rate_held <= lane_rate_pick;
    lane_omega <= lane_omega_pick;
  end

  assign boundary_phase = 44'($signed({phase[43], phase}) + $signed(45'(lane_rate_held)) - PERIOD);
  assign virtual_phase = 44'($signed({phase[43], phase}) - $signed(45'(lane_rate_held)));
  assign boundary_theta = theta + lane_omega;
  assign virtual_theta = theta - lane_omega;

  // period counters
  logic [10:0] overlay_length;
  logic [10:0] ovl_up;
  logic [2:0]  sper_up;
  logic [10:0] sym_up;

  assign overlay_length = ovl_len[11 * run_sat +: 11];
  assign run_overlay_length = {1'b0, overlay_length};
  assign ovl_up = (ovl + 11'd1 == overlay_length) ? 11'd0 : ovl + 11'd1;
  assign sper_up = (sper == 3'd4) ? 3'd0 : sper + 3'd1;
  assign sym_up = (sper == 3'd4) ? sym + 11'd1 : sym;

  // turn state
  logic [31:0] backlog;
  logic [15:0] backlog_short;
  logic [15:0] next_short;
  logic        available;
  logic        self_eligible;
  logic        self_first;
  logic        park_run;
  logic        need_minus;
  logic        need_plus;
  logic        windows_ok;
  logic        rates_ok;

  assign backlog = wcount - block;
  assign out_capped = $signed(backlog) > 32'(BACKLOG_CAP);
  assign backlog_short = out_capped ? 16'(BACKLOG_CAP) : backlog[15:0];
  assign next_short = ($signed(next_age) > 16'(BACKLOG_CAP)) ? 16'(BACKLOG_CAP) : next_age;
  assign available = $signed(backlog) > 32'sd0;
  assign park_run = parking[s0_channel];
  assign self_eligible = ~park_run & ($signed(backlog) >= 32'(TURN_MIN_BLOCKS));
  assign self_first = self_eligible & (~next_locked
                      | ($signed(backlog_short) > $signed(next_short))
                      | ((backlog_short == next_short) & (s0_channel < next_channel)));
  assign need_minus = chip < $signed(12'(CHIP_BEHIND));
  assign need_plus = chip >= $signed(12'(CODE_CHIPS - CHIP_AHEAD));
  assign windows_ok = pilot_ready & data_ready & overlay_valid[1] & symbol_valid[1]
                      & (~need_minus | (overlay_valid[0] & symbol_valid[0]))
                      & (~need_plus | (overlay_valid[2] & symbol_valid[2]));
  assign rates_ok = first_boundary | (tag == k + 16'd1);

  // the turn end is settled for a cycle, so the order against the next channel comes from a flop
  logic turn_end;
  logic turn_settled;
  logic self_first_held;

  assign turn_end = (mode == MODE_RUN) & s0_valid & ~virtual_state & ~park_run
                    & ((turn_count == TURN_COUNT_W'(TURN_MAX_BLOCKS)) | ~available);

  // hold a boundary while the dump buffer is taken, up to DUMP_WAIT cycles
  // With dump_tready high the buffer frees within about 50 cycles of the dump before, so a
  // dump is only lost once the consumer has stalled.
  localparam int DUMP_WAIT = 64;

  logic [1:0] dumps_held;
  logic [6:0] dump_wait_count;
  logic       dump_ok;
  logic       dump_wait;

  assign dump_ok = (dumps_held == 2'd0) | (dump_wait_count == 7'(DUMP_WAIT));

  // decide this cycle's action
  logic do_step;
  logic do_first;
  logic do_switch;
  logic do_release;
  logic do_new_turn;
  logic prev_discard;

  always_comb begin
    issue = 1'b0;
    issue_kind = KIND_NORMAL;
    do_step = 1'b0;
    do_first = 1'b0;
    do_switch = 1'b0;
    do_release = 1'b0;
    do_new_turn = 1'b0;
    dump_wait = 1'b0;
    if (mode == MODE_RUN) begin
      if (!s0_valid) begin
        do_switch = next_ready;
      end else if (virtual_state) begin
        if (wrap_lane == WRAP_W'(LANES)) begin
          do_step = 1'b1;
        end else if (slot_free && windows_ok) begin
          issue = 1'b1;
          issue_kind = KIND_SECOND;
          do_step = 1'b1;
        end
      end else if (park_run) begin
        // A parked channel that has issued no block since its switch first issues an empty one,
        // which carries the swap of the banks and so the save of the sums before the switch.
        if (switch_pending) begin
          issue = slot_free;
          issue_kind = KIND_SECOND;
        end
        if (!switch_pending || slot_free) begin
          do_switch = next_ready;
          do_release = next_free;
        end
      end else if (turn_count != TURN_COUNT_W'(TURN_MAX_BLOCKS) && available) begin
        if (slot_free && windows_ok) begin
          if (!boundary) begin
            issue = 1'b1;
            do_step = 1'b1;
          end else if (credits != 2'd0 && rates_ok && dump_ok) begin
            issue = 1'b1;
            issue_kind = KIND_FIRST;
            do_first = 1'b1;
          end else if (credits != 2'd0 && rates_ok) begin
            dump_wait = 1'b1;
          end
        end
      end else if (!turn_settled) begin
      end else if (self_first_held) begin
        do_new_turn = 1'b1;
      end else begin
        do_switch = next_ready;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_settled <= 1'b0;
      self_first_held <= 1'b0;
    end else begin
      turn_settled <= turn_end & ~do_new_turn & ~do_switch;
      self_first_held <= self_first;
    end
  end

  // the active bank holds a parked channel's sums when the leaving channel is parked or none runs
  assign issue_switch = switch_pending;
  assign issue_discard = discard_pending;
  assign prev_discard = !s0_valid | park_run;

  // the empty block reads the newest written block, so it is never dropped
  assign issue_block = (park_run & switch_pending) ? wcount - 32'd1 : block;

  // leaving channel
  assign switch_take = do_switch;
  assign release_take = do_release;
  assign out_first_boundary = first_boundary;
  assign out_channel = s0_channel;
  assign out_word0 = {omega, theta};
  assign out_word1 = {rate, frac};
  assign out_word2 = {k, len, iper, sper, sym, ovl, chip[10:0]};
  assign out_word3 = block;

  // window moves
  assign window_switch = do_switch;
  assign window_stop = do_release;
  assign code_update = do_step | (mode == MODE_BOUNDARY) | (mode == MODE_VIRTUAL);
  assign overlay_step = (do_step & wrap) | (mode == MODE_BOUNDARY);
  assign symbol_step = ((do_step & wrap) | (mode == MODE_BOUNDARY)) & (sper == 3'd4);

  // forwards to the running copy
  logic forward_hit;
  logic [63:0] forward_word4;
  logic [63:0] forward_word5;
  logic [63:0] forward_word7;

  assign forward_hit = fwd_valid & s0_valid & (fwd_addr[8:3] == 6'({ENGINE_BIT, s0_channel}));
  assign forward_word4 = ({nrate, nomega} & ~fwd_mask) | (fwd_data & fwd_mask);
  assign forward_word5 = ({32'd0, tag, 16'd0} & ~fwd_mask) | (fwd_data & fwd_mask);
  assign forward_word7 = ({6'd0, 4'd0, slen, sfrom, 32'd0} & ~fwd_mask) | (fwd_data & fwd_mask);

  // control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_channel <= '0;
      first_boundary <= 1'b0;
      virtual_state <= 1'b0;
      mode <= MODE_RUN;
      turn_count <= '0;
      switch_pending <= 1'b0;
      discard_pending <= 1'b0;
      wrap_lane <= '0;
      header_ready <= 1'b0;
      credits <= 2'(LOOP_QUEUE_DEPTH);
      dumps_held <= 2'd0;
      dump_wait_count <= '0;
    end else begin
      credits <= credits - {1'b0, do_first} + {1'b0, loop_pop};
      dumps_held <= dumps_held + {1'b0, do_first} - {1'b0, dump_release};
      if (dump_wait) begin
        dump_wait_count <= dump_wait_count + 7'd1;
      end else begin
        dump_wait_count <= '0;
      end
      if (issue) begin
        switch_pending <= 1'b0;
      end
      if (do_step) begin
        virtual_state <= 1'b0;
      end
      if (issue && issue_kind != KIND_SECOND) begin
        turn_count <= turn_count + TURN_COUNT_W'(1);
      end
      if (do_first) begin
        mode <= MODE_LANE;
        header_ready <= 1'b0;
      end
      if (mode == MODE_LANE) begin
        wrap_lane <= slot_wrap_lane;
        mode <= MODE_MULTIPLE;
      end
      if (mode == MODE_MULTIPLE) begin
        mode <= MODE_BOUNDARY;
      end
      if (mode == MODE_BOUNDARY) begin
        first_boundary <= 1'b0;
        header_ready <= 1'b1;
        mode <= MODE_RATE;
      end
      if (mode == MODE_RATE) begin
        mode <= MODE_VIRTUAL;
      end
      if (mode == MODE_VIRTUAL) begin
        virtual_state <= 1'b1;
        mode <= MODE_RUN;
      end
      if (do_new_turn) begin
        turn_count <= '0;
      end
      if (do_release) begin
        s0_valid <= 1'b0;
      end
      if (do_switch) begin
        s0_valid <= 1'b1;
        s0_channel <= next_channel;
        first_boundary <= next_first_boundary;
        virtual_state <= 1'b0;
        turn_count <= '0;
        switch_pending <= 1'b1;
        discard_pending <= prev_discard;
      end
    end
  end

  // channel state, each group behind its own gate
  // The loads keep their order of priority. A switch wins over the virtual and boundary steps,
  // which win over a block step, and a switch also wins over a forward.
  logic       at_boundary;
  logic       at_virtual;
  logic [7:0] forward_to;
  logic       phase_clk;
  logic       block_clk;
  logic       period_clk;
  logic       k_clk;
  logic       rate_clk;
  logic       next_rate_clk;
  logic       tag_clk;
  logic       stage_clk;
  logic       header_clk;

  assign at_boundary = mode == MODE_BOUNDARY;
  assign at_virtual = mode == MODE_VIRTUAL;
  assign forward_to = forward_hit ? 8'd1 << fwd_addr[2:0] : 8'd0;

  ajuga_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (do_step || at_boundary || at_virtual || do_switch),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  ajuga_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (do_step || do_switch),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  ajuga_clock_gate u_period_gate (
    .clk         (clk),
    .enable      ((do_step && wrap) || at_boundary || do_switch),
    .test_enable (scan_en),
    .gated_clk   (period_clk)
  );

  ajuga_clock_gate u_k_gate (
    .clk         (clk),
    .enable      (at_boundary || do_switch),
    .test_enable (scan_en),
    .gated_clk   (k_clk)
  );

  ajuga_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      ((at_boundary && !first_boundary) || do_switch),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  ajuga_clock_gate u_next_rate_gate (
    .clk         (clk),
    .enable      (forward_to[4] || do_switch),
    .test_enable (scan_en),
    .gated_clk   (next_rate_clk)
  );

  ajuga_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (forward_to[5] || do_switch),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  ajuga_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (forward_to[7] || do_switch),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  ajuga_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (at_boundary),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  // step the phase, move it to the boundary or the virtual start, or take the next channel's
  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= '0;
      chip <= '0;
      frac <= '0;
    end else if (do_switch) begin
      theta <= next_word0[31:0];
      chip <= {1'b0, next_word2[W2_CHIP_LSB +: 11]};
      frac <= next_word1[31:0];
    end else if (at_virtual) begin
      theta <= virtual_theta;
      chip <= virtual_phase[43:32];
      frac <= virtual_phase[31:0];
    end else if (at_boundary) begin
      theta <= boundary_theta;
      chip <= boundary_phase[43:32];
      frac <= boundary_phase[31:0];
    end else begin
      theta <= theta + (omega << LANE_SHIFT);
      chip <= step_phase[43:32];
      frac <= step_phase[31:0];
    end
  end

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block <= '0;
    end else if (do_switch) begin
      block <= next_block;
    end else begin
      block <= block + 32'd1;
    end
  end

  // count the periods at a wrap or a boundary
  always_ff @(posedge period_clk or negedge rst_n) begin
    if (!rst_n) begin
      ovl <= '0;
      sym <= '0;
      sper <= '0;
      iper <= '0;
    end else if (do_switch) begin
      ovl <= next_word2[W2_OVL_LSB +: 11];
      sym <= next_word2[W2_SYM_LSB +: 11];
      sper <= next_word2[W2_SPER_LSB +: 3];
      iper <= next_word2[W2_IPER_LSB +: 6];
    end else begin
      ovl <= ovl_up;
      sper <= sper_up;
      sym <= sym_up;
      iper <= at_boundary ? 6'd0 : iper + 6'd1;
    end
  end

  always_ff @(posedge k_clk or negedge rst_n) begin
    if (!rst_n) begin
      k <= '0;
    end else if (do_switch) begin
      k <= next_word2[W2_K_LSB +: 16];
    end else begin
      k <= k + 16'd1;
    end
  end

  // take the new rates at a boundary but the first
  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      omega <= '0;
      rate <= '0;
    end else if (do_switch) begin
      omega <= next_word0[63:32];
      rate <= next_word1[63:32];
    end else begin
      omega <= nomega;
      rate <= nrate;
    end
  end

  // take forwards of the loop's words
  always_ff @(posedge next_rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      nomega <= '0;
      nrate <= '0;
    end else if (do_switch) begin
      nomega <= next_word4[31:0];
      nrate <= next_word4[63:32];
    end else begin
      nomega <= forward_word4[31:0];
      nrate <= forward_word4[63:32];
    end
  end

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
    end else if (do_switch) begin
      tag <= next_tag;
    end else begin
      tag <= forward_word5[W5_TAG_LSB +: 16];
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      sfrom <= '0;
      slen <= '0;
    end else if (do_switch) begin
      sfrom <= next_sfrom;
      slen <= next_slen;
    end else begin
      sfrom <= forward_word7[W7_SFROM_LSB +: 16];
      slen <= forward_word7[W7_SLEN_LSB +: 6];
    end
  end

  // keep the period length and the satellite
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      len <= '0;
      run_sat <= '0;
    end else begin
      if (at_boundary && slen != 6'd0 && sfrom == k + 16'd1) begin
        len <= slen;
      end
      if (do_switch) begin
        len <= next_word2[W2_LEN_LSB +: 6];
        run_sat <= next_sat;
      end
    end
  end

  // hold the boundary for the dump header
  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_theta <= '0;
      header_frac <= '0;
      header_index <= '0;
      header_k <= '0;
    end else begin
      header_theta <= boundary_theta;
      header_frac <= boundary_phase[31:0];
      header_index <= (block << LANE_SHIFT) + 32'(wrap_lane);
      header_k <= k;
    end
  end

  // odd multiples of the rates, for the replica positions, the carrier and the boundary
  // Odd multiple m is 2 * index + 1, formed by the shortest shift-and-add for 1 to 15.
  function automatic logic [MULTIPLE_W-1:0] rate_times(input logic [MULTIPLE_W-1:0] r, input int m);
    case (m)
      1: return r;
      3: return (r << 1) + r;
      5: return (r << 2) + r;
      7: return (r << 3) - r;
      9: return (r << 3) + r;
      11: return (r << 3) + (r << 1) + r;
      13: return (r << 4) - (r << 1) - r;
      default: return (r << 4) - r;
    endcase
  endfunction

  function automatic logic [31:0] omega_times(input logic [31:0] o, input int m);
    case (m)
      1: return o;
      3: return (o << 1) + o;
      5: return (o << 2) + o;
      7: return (o << 3) - o;
      9: return (o << 3) + o;
      11: return (o << 3) + (o << 1) + o;
      13: return (o << 4) - (o << 1) - o;
      default: return (o << 4) - o;
    endcase
  endfunction

  logic [MULTIPLE_W-1:0] rate_odd [LANES/2];
  logic [31:0] omega_odd [LANES/2];

  for (genvar i = 0; i < LANES / 2; i++) begin : g_odd
    assign rate_odd[i] = rate_times(MULTIPLE_W'(rate), 2 * i + 1);
    assign omega_odd[i] = omega_times(omega, 2 * i + 1);
  end

  // multiple b is an odd multiple shifted left
  function automatic int odd_part(input int value);
    int odd;
    odd = value;
    while (odd % 2 == 0) begin
      odd = odd / 2;
    end
    return odd;
  endfunction

  assign rate_multiple[0] = '0;
  assign omega_multiple[0] = '0;

  for (genvar b = 1; b <= LANES; b++) begin : g_multiple
    localparam int ODD = odd_part(b);
    localparam int SHIFT = $clog2(b / ODD);
    assign rate_multiple[b] = rate_odd[ODD / 2] << SHIFT;
    assign omega_multiple[b] = omega_odd[ODD / 2] << SHIFT;
  end

  // a virtual start lies within four chips of the period start
  assert property (@(posedge clk) disable iff (!rst_n) !(s0_valid && virtual_state && wrap));
  assert property (@(posedge clk) disable iff (!rst_n) credits <= 2'(LOOP_QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) dumps_held != 2'd3 && (dumps_held != 2'd0 || !dump_release));
  assert property (@(posedge clk) disable iff (!rst_n) !(do_switch || do_release) || !switch_pending || issue);
  assert property (@(posedge clk) disable iff (!rst_n) mode != MODE_LANE || (slot_wrap_lane >= WRAP_W'(1) && slot_wrap_lane <= WRAP_W'(LANES)));

endmodule
