// Channel scheduler and state prefetch

module ajuga_scheduler
  import ajuga_pkg::*;
#(parameter int ENGINE = 0) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] wcount,
  // control and status
  input  logic [CHANNELS_PER_ENGINE-1:0] enable_req,
  output logic [CHANNELS_PER_ENGINE-1:0] enable_take,
  input  logic [CHANNELS_PER_ENGINE-1:0] park_req,
  output logic [CHANNELS_PER_ENGINE-1:0] park_take,
  output logic [CHANNELS_PER_ENGINE-1:0] active,
  output logic [CHANNELS_PER_ENGINE-1:0] refused,
  output logic [CHANNELS_PER_ENGINE-1:0] parking,
  output logic        dropped_clear,
  output logic [CHANNEL_W-1:0] dropped_clear_channel,
  // state controller
  output logic        st_req,
  output logic        st_write,
  output logic [STATE_ADDR_W-1:0] st_addr,
  output logic [63:0] st_wdata,
  output logic [63:0] st_wmask,
  input  logic        st_gnt,
  input  logic        st_rvalid,
  input  logic [63:0] st_rdata,
  input  logic        fwd_valid,
  input  logic [8:0]  fwd_addr,
  input  logic [63:0] fwd_data,
  input  logic [63:0] fwd_mask,
  // running and leaving channel
  input  logic        run_valid,
  input  logic [CHANNEL_W-1:0] run_channel,
  input  logic        switch_take,
  input  logic        release_take,
  input  logic        out_first_boundary,
  input  logic [CHANNEL_W-1:0] out_channel,
  input  logic [63:0] out_word0,
  input  logic [63:0] out_word1,
  input  logic [63:0] out_word2,
  input  logic [31:0] out_word3,
  input  logic        out_capped,
  input  logic        switch_pending,
  input  logic        switch_issue,
  input  logic        first_issue,
  // loop updates written
  input  logic        loop_done,
  input  logic [CHANNEL_W-1:0] loop_done_channel,
  // next channel
  output logic        next_locked,
  output logic        next_ready,
  output logic        next_free,
  output logic [CHANNEL_W-1:0] next_channel,
  output logic [31:0] next_block,
  output logic [15:0] next_age,
  output logic [63:0] next_word0,
  output logic [63:0] next_word1,
  output logic [63:0] next_word2,
  output logic [63:0] next_word4,
  output logic [15:0] next_tag,
  output logic [15:0] next_sfrom,
  output logic [5:0]  next_slen,
  output logic [3:0]  next_sat,
  output logic        next_first_boundary,
  output logic        window_start,
  output logic        window_stop,
  input  logic        window_ready,
  // shadow bank
  output logic        acc_load,
  output logic [CHANNEL_W-1:0] acc_load_channel,
  output logic        acc_load_zero,
  input  logic        acc_ready,
  input  logic        acc_busy,
  output logic        busy
);

  localparam logic [0:0] ENGINE_BIT = 1'(ENGINE);
  localparam logic [1:0] NEXT_FREE = 2'd0;
  localparam logic [1:0] NEXT_FETCH = 2'd1;
  localparam logic [1:0] NEXT_READY = 2'd2;
  localparam logic [1:0] NEXT_WRITEBACK = 2'd3;
  localparam logic [1:0] ACC_IDLE = 2'd0;
  localparam logic [1:0] ACC_WAIT = 2'd1;
  localparam logic [1:0] ACC_SENT = 2'd2;
  localparam logic [1:0] ACC_DONE = 2'd3;
  localparam logic [1:0] REQUEST_IDLE = 2'd0;
  localparam logic [1:0] REQUEST_READ = 2'd1;
  localparam logic [1:0] REQUEST_GAP = 2'd2;
  localparam int PREFETCH_READS = 7;
  localparam int SCAN_GROUPS = CHANNELS_PER_ENGINE / 4;
  localparam int GROUP_W = $clog2(SCAN_GROUPS);
  localparam logic [CHANNELS_PER_ENGINE-1:0] ONE_CHANNEL = 1;

  // channel tables
  logic [CHANNELS_PER_ENGINE-1:0] first_turn;
  logic [CHANNELS_PER_ENGINE-1:0] first_boundary;

  // the next copy holds a prefetched channel or the words of a leaving one
  logic [1:0]  next_state;
  logic        writeback;
  logic [CHANNELS_PER_ENGINE-1:0] run_mask;
  logic [CHANNELS_PER_ENGINE-1:0] next_mask;

  assign next_locked = (next_state == NEXT_FETCH) | (next_state == NEXT_READY);
  assign next_free = next_state == NEXT_FREE;
  assign writeback = next_state == NEXT_WRITEBACK;
  assign run_mask = run_valid ? (ONE_CHANNEL << run_channel) : '0;
  assign next_mask = next_free ? '0 : (ONE_CHANNEL << next_channel);

  // lowest pending enable and park
  logic [CHANNEL_W-1:0] enable_channel;
  logic [CHANNEL_W-1:0] park_channel;

  always_comb begin
    enable_channel = '0;
    park_channel = '0;
    for (int c = CHANNELS_PER_ENGINE - 1; c >= 0; c--) begin
      if (enable_req[c]) begin
        enable_channel = CHANNEL_W'(c);
      end
      if (park_req[c]) begin
        park_channel = CHANNEL_W'(c);
      end
    end
  end

  // shadow bank guard and the kind of the request in flight
  logic       swap_pending;
  logic [1:0] swap_guard;
  logic       swap_block;
  logic       enable_op;

  // read tags, in the order of the grants
  logic       tag1_valid;
  logic       tag1_enable;
  logic [2:0] tag1_word;
  logic       tag_middle_valid;
  logic       tag_middle_enable;
  logic [2:0] tag_middle_word;
  logic       tag2_valid;
  logic       tag2_enable;
  logic [2:0] tag2_word;
  logic       enable_data;
  logic       prefetch_data;

  assign enable_data = st_rvalid & tag2_valid & tag2_enable;
  assign prefetch_data = st_rvalid & tag2_valid & ~tag2_enable;

  // hold each loop update from its boundary block's issue to its last write
  // A channel has one at most, because its next boundary waits for the rates that the update writes.
  logic [CHANNELS_PER_ENGINE-1:0] update_pending;
  logic [CHANNELS_PER_ENGINE-1:0] update_done;
  logic        update_clk;

  assign update_done = loop_done ? (ONE_CHANNEL << loop_done_channel) : '0;

  ajuga_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (first_issue || loop_done),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_pending <= '0;
    end else begin
      update_pending <= (update_pending & ~update_done) | (first_issue ? run_mask : '0);
    end
  end

  // enable and park requests
  logic [1:0]  request_state;
  logic [CHANNEL_W-1:0] request_channel;
  logic        enable_read_wanted;
  logic [31:0] start_block;
  logic [31:0] start_age;
  logic        start_taken;
  logic [CHANNELS_PER_ENGINE-1:0] settle;
  logic        enable_pulse;
  logic        park_pulse;
  logic        refused_pulse;
  logic [CHANNELS_PER_ENGINE-1:0] request_decode;

  // the pulses name the request channel, which holds through the gap state
  assign request_decode = ONE_CHANNEL << request_channel;
  assign enable_take = enable_pulse ? request_decode : '0;
  assign park_take = park_pulse ? request_decode : '0;
  assign refused = refused_pulse ? request_decode : '0;
  assign dropped_clear_channel = request_channel;

  assign start_block = st_rdata[31:0];
  assign start_age = wcount - start_block;
  assign start_taken = (request_state == REQUEST_READ) & enable_data & ($signed(start_age) <= 32'(START_AGE_LIMIT))
                       & ($signed(start_age) >= -32'(START_LEAD_LIMIT));
  assign settle = parking & active & ~run_mask & ~next_mask & ~update_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_state <= REQUEST_IDLE;
      request_channel <= '0;
      enable_read_wanted <= 1'b0;
      enable_pulse <= 1'b0;
      park_pulse <= 1'b0;
      refused_pulse <= 1'b0;
      dropped_clear <= 1'b0;
      active <= '0;
      parking <= '0;
      first_turn <= '0;
      first_boundary <= '0;
    end else begin
      enable_pulse <= 1'b0;
      park_pulse <= 1'b0;
      refused_pulse <= 1'b0;
      dropped_clear <= 1'b0;
      active <= active & ~settle;
      parking <= parking & ~settle;
      case (request_state)
        REQUEST_IDLE: begin
          if (|enable_req) begin
            enable_pulse <= 1'b1;
            request_channel <= enable_channel;
            if (active[enable_channel]) begin
              request_state <= REQUEST_GAP;
            end else begin
              enable_read_wanted <= 1'b1;
              request_state <= REQUEST_READ;
            end
          end else if (|park_req) begin
            park_pulse <= 1'b1;
            request_channel <= park_channel;
            if (active[park_channel] && !parking[park_channel]) begin
              parking[park_channel] <= 1'b1;
            end
            request_state <= REQUEST_GAP;
          end
        end
        REQUEST_READ: begin
          if (enable_data) begin
            if (start_taken) begin
              active[request_channel] <= 1'b1;
              first_turn[request_channel] <= 1'b1;
              first_boundary[request_channel] <= 1'b1;
              dropped_clear <= 1'b1;
            end else begin
              refused_pulse <= 1'b1;
            end
            request_state <= REQUEST_GAP;
          end
        end
        default: begin
          request_state <= REQUEST_IDLE;
        end
      endcase
      if (st_req && st_gnt && enable_op) begin
        enable_read_wanted <= 1'b0;
      end
      if (switch_take) begin
        first_turn[next_channel] <= 1'b0;
      end
      if ((switch_take && run_valid) || release_take) begin
        first_boundary[out_channel] <= out_first_boundary;
      end
    end
  end

  // block table, turned by four entries a cycle so that the scan reads fixed entries
  // Entry e holds the low bits of the next block of channel e + 4 * turn_group (modulo
  // CHANNELS_PER_ENGINE). A leaving channel with a backlog above BACKLOG_CAP enters the cap, and
  // the scan pulls a backlog that grows above it back to the cap as the entry passes, so that
  // backlogs stay within the table width. A start block is at most START_AGE_LIMIT behind.
  logic [GROUP_W-1:0] turn_group;
  logic [GROUP_W-1:0] turn_group_next;
  logic [TABLE_W-1:0] block_table [CHANNELS_PER_ENGINE];
  logic [3:0]  cap_write;
  logic [TABLE_W-1:0] cap_block;
  logic        leave;
  logic [CHANNEL_W-1:0] start_entry;
  logic [CHANNEL_W-1:0] leave_entry;

  assign turn_group_next = turn_group + GROUP_W'(1);
  assign leave = (switch_take & run_valid) | release_take;
  assign start_entry = request_channel - {turn_group_next, 2'd0};
  assign leave_entry = out_channel - {turn_group_next, 2'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_group <= '0;
    end else begin
      turn_group <= turn_group_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < CHANNELS_PER_ENGINE; e++) begin
      block_table[e] <= block_table[(e + 4) % CHANNELS_PER_ENGINE];
      if (e >= CHANNELS_PER_ENGINE - 4 && cap_write[e % 4]) begin
        block_table[e] <= cap_block;
      end
      if (start_taken && start_entry == CHANNEL_W'(e)) begin
        block_table[e] <= start_block[TABLE_W-1:0];
      end
      if (leave && leave_entry == CHANNEL_W'(e)) begin
        block_table[e] <= out_capped ? cap_block : out_word3[TABLE_W-1:0];
      end
    end
  end

  // scan four channels a cycle for the oldest block with a backlog of TURN_MIN_BLOCKS or more
  // A scan starts at any group, so a tie goes to the lower channel by an explicit compare.
  logic [GROUP_W-1:0] scan_count;
  logic        scan_restart;
  logic [TABLE_W-1:0] scan_wcount;
  logic [TABLE_W-1:LINE_SHIFT] scan_wcount_held;
  logic        best_valid;
  logic [CHANNEL_W-1:0] best_channel;
  logic [TABLE_W-1:0] best_backlog;
  logic        sweep_valid;
  logic [CHANNEL_W-1:0] sweep_channel;
  logic [TABLE_W-1:0] sweep_backlog;
  logic [CHANNELS_PER_ENGINE-1:0] candidates;

  assign candidates = active & ~parking & ~run_mask & ~next_mask;
  assign cap_block = scan_wcount - TABLE_W'(BACKLOG_CAP);

  always_comb begin
    sweep_valid = best_valid;
    sweep_channel = best_channel;
    sweep_backlog = best_backlog;
    for (int g = 0; g < 4; g++) begin
      logic [CHANNEL_W-1:0] channel;
      logic [TABLE_W-1:0] age;
      logic        older;
      channel = {turn_group, 2'(g)};
      age = scan_wcount - block_table[g];
      cap_write[g] = $signed(age) > $signed(TABLE_W'(BACKLOG_CAP));
      if (cap_write[g]) begin
        age = TABLE_W'(BACKLOG_CAP);
      end
      older = ($signed(age) > $signed(sweep_backlog)) | ((age == sweep_backlog) & (channel < sweep_channel));
      if (candidates[channel] && $signed(age) >= $signed(TABLE_W'(TURN_MIN_BLOCKS)) && (!sweep_valid || older)) begin
        sweep_valid = 1'b1;
        sweep_channel = channel;
        sweep_backlog = age;
      end
    end
  end

  // no lock while the running channel parks, because its release takes the next copy
  logic lock;
  logic [TABLE_W-1:0] lock_block;

  assign lock_block = scan_wcount - sweep_backlog;

  // restore the bits of the write count below a line, which are zero
  assign scan_wcount = TABLE_W'(scan_wcount_held) << LINE_SHIFT;

  assign lock = (scan_count == GROUP_W'(SCAN_GROUPS - 1)) & sweep_valid & next_free & ~(run_valid & parking[run_channel])
                & candidates[sweep_channel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_count <= '0;
      scan_restart <= 1'b0;
      scan_wcount_held <= '0;
      best_valid <= 1'b0;
      best_channel <= '0;
      best_backlog <= '0;
    end else begin
      scan_count <= scan_count + GROUP_W'(1);
      scan_restart <= switch_take | release_take;
      best_valid <= sweep_valid;
      best_channel <= sweep_channel;
      best_backlog <= sweep_backlog;
      if (scan_count == GROUP_W'(SCAN_GROUPS - 1) || scan_restart) begin
        scan_count <= '0;
        scan_wcount_held <= wcount[TABLE_W-1:LINE_SHIFT];
        best_valid <= 1'b0;
      end
    end
  end

  // next channel copy
  logic [63:0] next_word0_held;
  logic [63:0] next_word1_held;
  logic [63:0] next_word2_held;
  logic [63:0] next_word4_held;
  logic [15:0] next_tag_held;
  logic [15:0] next_sfrom_held;
  logic [5:0]  next_slen_held;
  logic [2:0]  read_sent;
  logic [2:0]  read_done;
  logic [2:0]  write_sent;
  logic        got_word2;
  logic        got_word7;
  logic        window_started;
  logic [1:0]  acc_state;
  logic [1:0]  acc_guard;
  logic        next_forward;
  logic [63:0] forward_word5;
  logic [63:0] forward_word7;
  logic        writeback_done;

  assign writeback_done = writeback & st_req & st_gnt & st_write & (write_sent == 3'd4);
  assign next_forward = fwd_valid & next_locked & (fwd_addr[8:3] == 6'({ENGINE_BIT, next_channel}));
  assign next_word0 = next_word0_held;
  assign next_word1 = next_word1_held;
  assign next_word2 = next_word2_held;
  assign next_age = wcount[15:0] - next_block[15:0];
  assign forward_word5 = ({32'd0, next_tag_held, 16'd0} & ~fwd_mask) | (fwd_data & fwd_mask);
  assign forward_word7 = ({10'd0, next_slen_held, next_sfrom_held, 32'd0} & ~fwd_mask) | (fwd_data & fwd_mask);
  assign next_word4 = (next_forward && fwd_addr[2:0] == 3'd4) ? ((next_word4_held & ~fwd_mask) | (fwd_data & fwd_mask)) : next_word4_held;
  assign next_tag = (next_forward && fwd_addr[2:0] == 3'd5) ? forward_word5[W5_TAG_LSB +: 16] : next_tag_held;
  assign next_sfrom = (next_forward && fwd_addr[2:0] == 3'd7) ? forward_word7[W7_SFROM_LSB +: 16] : next_sfrom_held;
  assign next_slen = (next_forward && fwd_addr[2:0] == 3'd7) ? forward_word7[W7_SLEN_LSB +: 6] : next_slen_held;
  assign next_ready = (next_state == NEXT_READY) & ~parking[next_channel];
  assign next_first_boundary = first_boundary[next_channel];
  assign window_start = (next_state == NEXT_FETCH) & got_word2 & got_word7 & ~window_started;
  assign window_stop = (next_state == NEXT_READY) & parking[next_channel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_state <= NEXT_FREE;
      next_channel <= '0;
      read_done <= '0;
      got_word2 <= 1'b0;
      got_word7 <= 1'b0;
      window_started <= 1'b0;
      acc_state <= ACC_IDLE;
      acc_guard <= '0;
      acc_load <= 1'b0;
      acc_load_channel <= '0;
      acc_load_zero <= 1'b0;
    end else begin
      acc_load <= 1'b0;
      if (window_start) begin
        window_started <= 1'b1;
      end
      if (prefetch_data) begin
        read_done <= read_done + 3'd1;
        if (tag2_word == 3'd2) begin
          got_word2 <= 1'b1;
        end
        if (tag2_word == 3'd7) begin
          got_word7 <= 1'b1;
        end
      end
      case (acc_state)
        ACC_WAIT: begin
          if (!acc_busy && !swap_block) begin
            acc_load <= 1'b1;
            acc_load_channel <= next_channel;
            acc_load_zero <= first_turn[next_channel];
            acc_guard <= 2'd3;
            acc_state <= ACC_SENT;
          end
        end
        ACC_SENT: begin
          if (acc_guard != 2'd0) begin
            acc_guard <= acc_guard - 2'd1;
          end else if (!acc_busy && acc_ready) begin
            acc_state <= ACC_DONE;
          end
        end
        default: begin
        end
      endcase
      if (next_state == NEXT_FETCH && read_done == 3'(PREFETCH_READS) && window_started && window_ready && acc_state == ACC_DONE) begin
        next_state <= NEXT_READY;
      end
      if (window_stop || switch_take) begin
        next_state <= NEXT_FREE;
        acc_state <= ACC_IDLE;
      end
      if (writeback_done) begin
        next_state <= NEXT_FREE;
      end
      if (leave) begin
        next_state <= NEXT_WRITEBACK;
        next_channel <= out_channel;
      end
      if (lock) begin
        next_state <= NEXT_FETCH;
        next_channel <= sweep_channel;
        read_done <= '0;
        got_word2 <= 1'b0;
        got_word7 <= 1'b0;
        window_started <= 1'b0;
        acc_state <= ACC_WAIT;
      end
    end
  end

  // load the next copy from state reads, forwards, a lock and a leaving channel
  // A read of a word lands after any forward to it in the same cycle.
  logic [7:0] word_read;
  logic [7:0] word_forward;
  logic       word0_clk;
  logic       word1_clk;
  logic       word2_clk;
  logic       word4_clk;
  logic       tag_clk;
  logic       stage_clk;
  logic       block_clk;

  assign word_read = prefetch_data ? 8'd1 << tag2_word : 8'd0;
  assign word_forward = next_forward ? 8'd1 << fwd_addr[2:0] : 8'd0;

  ajuga_clock_gate u_word0_gate (
    .clk         (clk),
    .enable      (word_read[0] || leave),
    .test_enable (scan_en),
    .gated_clk   (word0_clk)
  );

  ajuga_clock_gate u_word1_gate (
    .clk         (clk),
    .enable      (word_read[1] || leave),
    .test_enable (scan_en),
    .gated_clk   (word1_clk)
  );

  ajuga_clock_gate u_word2_gate (
    .clk         (clk),
    .enable      (word_read[2] || leave),
    .test_enable (scan_en),
    .gated_clk   (word2_clk)
  );

  ajuga_clock_gate u_word4_gate (
    .clk         (clk),
    .enable      (word_read[4] || word_forward[4]),
    .test_enable (scan_en),
    .gated_clk   (word4_clk)
  );

  ajuga_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (word_read[5] || word_forward[5]),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  ajuga_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (word_read[7] || word_forward[7]),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  ajuga_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (word_read[3] || lock || leave),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge word0_clk) begin
    next_word0_held <= leave ? out_word0 : st_rdata;
  end

  always_ff @(posedge word1_clk) begin
    next_word1_held <= leave ? out_word1 : st_rdata;
  end

  always_ff @(posedge word2_clk) begin
    next_word2_held <= leave ? out_word2 : st_rdata;
  end

  always_ff @(posedge word4_clk) begin
    next_word4_held <= word_read[4] ? st_rdata : next_word4;
  end

  always_ff @(posedge tag_clk) begin
    next_tag_held <= word_read[5] ? st_rdata[W5_TAG_LSB +: 16] : next_tag;
  end

  always_ff @(posedge stage_clk) begin
    if (word_read[7]) begin
      next_sfrom_held <= st_rdata[W7_SFROM_LSB +: 16];
      next_slen_held <= st_rdata[W7_SLEN_LSB +: 6];
    end else begin
      next_sfrom_held <= next_sfrom;
      next_slen_held <= next_slen;
    end
  end

  always_ff @(posedge block_clk) begin
    if (leave) begin
      next_block <= out_word3;
    end else if (lock) begin
      next_block <= wcount - 32'(signed'(wcount[TABLE_W-1:0] - lock_block));
    end else begin
      next_block <= st_rdata[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (word_read[7]) begin
      next_sat <= st_rdata[W7_SAT_LSB +: 4];
    end
  end

  // a load waits until the last switch has swapped the banks, which a parked channel does with an empty block
  assign swap_block = (switch_pending & run_valid) | swap_pending | (swap_guard != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
      swap_guard <= '0;
    end else begin
      if (swap_guard != 2'd0) begin
        swap_guard <= swap_guard - 2'd1;
      end
      if (swap_pending && !acc_ready) begin
        swap_pending <= 1'b0;
        swap_guard <= 2'd2;
      end
      if (switch_issue) begin
        swap_pending <= 1'b1;
      end
    end
  end

  // state requests, one at a time, write-back first
  logic       request_free;
  logic       writeback_send;
  logic       wdata_clk;
  logic [2:0] prefetch_word;
  logic [63:0] writeback_data;
  logic [STATE_ADDR_W-2:0] st_channel_addr;

  assign request_free = ~st_req | st_gnt;
  assign writeback_send = request_free & writeback & (write_sent != 3'd4);
  assign st_wmask = ENGINE_MASK[st_addr[2:0]];

  // place the channel address in the engine's own half of the state memory
  assign st_addr = {ENGINE_BIT, st_channel_addr};

  always_comb begin
    case (read_sent)
      3'd0: prefetch_word = 3'd7;
      3'd1: prefetch_word = 3'd2;
      3'd2: prefetch_word = 3'd3;
      3'd3: prefetch_word = 3'd0;
      3'd4: prefetch_word = 3'd1;
      3'd5: prefetch_word = 3'd4;
      default: prefetch_word = 3'd5;
    endcase
    case (write_sent)
      3'd0: writeback_data = next_word0_held;
      3'd1: writeback_data = next_word1_held;
      3'd2: writeback_data = next_word2_held;
      default: writeback_data = {32'd0, next_block};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_req <= 1'b0;
      st_write <= 1'b0;
      st_channel_addr <= '0;
      enable_op <= 1'b0;
      write_sent <= '0;
      read_sent <= '0;
      tag1_valid <= 1'b0;
      tag1_enable <= 1'b0;
      tag1_word <= '0;
      tag_middle_valid <= 1'b0;
      tag_middle_enable <= 1'b0;
      tag_middle_word <= '0;
      tag2_valid <= 1'b0;
      tag2_enable <= 1'b0;
      tag2_word <= '0;
    end else begin
      tag1_valid <= st_req & st_gnt & ~st_write;
      tag1_enable <= enable_op;
      tag1_word <= st_addr[2:0];
      tag_middle_valid <= tag1_valid;
      tag_middle_enable <= tag1_enable;
      tag_middle_word <= tag1_word;
      tag2_valid <= tag_middle_valid;
      tag2_enable <= tag_middle_enable;
      tag2_word <= tag_middle_word;
      if (request_free) begin
        st_req <= 1'b0;
        st_write <= 1'b0;
        enable_op <= 1'b0;
        if (writeback && write_sent != 3'd4) begin
          st_req <= 1'b1;
          st_write <= 1'b1;
          st_channel_addr <= {next_channel, write_sent};
          write_sent <= write_sent + 3'd1;
        end else if (enable_read_wanted && !(st_req && enable_op)) begin
          st_req <= 1'b1;
          st_channel_addr <= {request_channel, 3'd3};
          enable_op <= 1'b1;
        end else if (next_state == NEXT_FETCH && read_sent != 3'(PREFETCH_READS)) begin
          st_req <= 1'b1;
          st_channel_addr <= {next_channel, prefetch_word};
          read_sent <= read_sent + 3'd1;
        end
      end
      if (leave) begin
        write_sent <= '0;
      end
      if (lock) begin
        read_sent <= '0;
      end
    end
  end

  // hold the write data of each write-back request
  ajuga_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (writeback_send),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_wdata <= '0;
    end else begin
      st_wdata <= writeback_data;
    end
  end

  assign busy = (request_state != REQUEST_IDLE) | st_req | tag1_valid | tag_middle_valid | tag2_valid | ~next_free
                | (acc_state == ACC_WAIT) | (acc_state == ACC_SENT) | acc_load | swap_pending | (swap_guard != 2'd0);

  // check that the write count moves by whole lines
  assert property (@(posedge clk) disable iff (!rst_n) wcount % 32'(BLOCKS_PER_LINE) == 32'd0);

  // a read result always has its tag
  assert property (@(posedge clk) disable iff (!rst_n) !st_rvalid || tag2_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !(switch_take && run_valid) || next_state == NEXT_READY);
  assert property (@(posedge clk) disable iff (!rst_n) !release_take || next_free);

  // a park ends only once the channel's loop update is written, so no update writes a parked channel
  assert property (@(posedge clk) disable iff (!rst_n) (update_done & ~update_pending) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (update_pending & ~active) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) !first_issue || (run_mask & update_pending & ~update_done) == '0);

endmodule
