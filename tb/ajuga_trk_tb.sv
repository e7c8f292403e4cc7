// Ajuga-TRK top-level testbench

module ajuga_trk_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ajuga_model_pkg::ajuga_model;
  import ajuga_model_pkg::dump_beats_t;
  import ajuga_model_pkg::LANES;
  import ajuga_model_pkg::CHANNELS;
  import ajuga_model_pkg::CHANNELS_PER_ENGINE;
  import ajuga_model_pkg::BEATS_PER_BLOCK;
  import ajuga_model_pkg::BLOCKS_PER_LINE;
  import ajuga_model_pkg::TURN_BACKLOG;
  import ajuga_model_pkg::START_BACKLOG_MAX;
  import ajuga_model_pkg::STATE_SLOTS;
  import ajuga_tb_pkg::*;

  localparam int PORT_TIMEOUT = 4000;
  localparam int BEATS_OFF = 0;
  localparam int BEATS_NOMINAL = 1;
  localparam int BEATS_EVERY = 2;
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int PRINTED_FAILURES = 40;
  localparam int WAIT_FOLLOWED = 160;

  // A full turn, and the backlog at which a close pair of boundaries starts
  localparam int TURN_BLOCKS = 2048 / LANES;
  localparam int PAIR_BACKLOG = TURN_BLOCKS + TURN_BACKLOG + 10;
  localparam int DUMP_WAIT = 64;

  // Cycles for the loop updates behind a dump to end: one update takes at most 100 cycles, and
  // an input may wait behind the other engine's.
  localparam int LOOP_SETTLE = 200;

  // Channel of each engine, the line of its first boundary and the cycles before its first dump
  // at which the core resets fall, while the boundary block is in the correlation pipeline
  localparam int RESET_CHANNEL = 3;
  localparam int RESET_BOUNDARY_LINE = 20;
  localparam int RESET_SWEEP_FIRST = 3;
  localparam int RESET_SWEEP_LAST = 11;

  // Cycles from the first dump of the close pairs to dump_tready high, while a park is swept over
  // the waits. The held dumps then leave the buffers by wait cycle 60, before either wait ends.
  localparam int PARK_READY_DELAY = 16;

  // Ports

  logic clk = 1'b0;
  bit clock_stopped = 1'b0;
  // Start the resets released, so that asserting them gives the asynchronous resets an edge
  // even when the simulator starts every flop at a random value.
  logic rst_n = 1'b1;
  logic ant0_valid;
  logic [31:0] ant0_data;
  logic ant1_valid;
  logic [31:0] ant1_data;
  logic dump_tvalid;
  logic [63:0] dump_tdata;
  logic dump_tlast;
  logic dump_tready;
  logic port_clk = 1'b0;
  logic port_rst_n = 1'b1;
  logic port_req;
  logic port_write;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;
  logic port_ack;
  logic [31:0] port_rdata;
  logic [31:0] scan_out;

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
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (32'd0),
    .scan_out    (scan_out)
  );

  // Run settings and scoreboard

  string test;
  int seed;
  real period_ns;
  longint period_ps;
  real port_period_ns;
  real port_stretch_ns;
  int errors;
  longint cycle;

  ajuga_model model;
  tb_satellite satellites [16];
  tb_channel channels [CHANNELS];
  tb_antenna antennas [2];
  bit [31:0] gains [9];
  int overlay_lengths [16];
  bit [31:0] memory_image [4096];
  bit memory_written [4096];

  bit tracked [CHANNELS];
  bit parking [CHANNELS];
  int dumps [CHANNELS];
  int bad_dumps [CHANNELS];
  longint largest_tap [CHANNELS];
  bit [15:0] last_sequence [CHANNELS];
  int lost_dumps [2];
  int dumps_total;
  bit dump_engines [int];
  int cut_dumps;
  int mismatch_prints;
  bit no_dumps_expected;
  bit drops_expected;
  bit monitor_armed;
  bit port_armed;

  // Failure reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINTED_FAILURES) $display("BENCH FAIL at %t: %s", $realtime, message);
    else if (errors == PRINTED_FAILURES + 1) $display("BENCH FAIL: later failures are counted only");
  endfunction

  function automatic void note(string message);
    $display("[%t] %s: %s", $realtime, test, message);
  endfunction

  // Channels and block counts

  // Block counts in the runs are given in 16-sample lines, so that each run keeps its timing
  // at any LANES.
  function automatic int lines(int count);
    return count * BLOCKS_PER_LINE;
  endfunction

  function automatic int engine_of(int ch);
    return ch / CHANNELS_PER_ENGINE;
  endfunction

  // Antennas

  int beat_mode [2];
  int beat_interval [2];
  longint beat_phase [2];
  longint beats [2];
  longint beat_limit [2];

  // The buffer writes 16-sample lines of four beats, and W counts blocks.
  function automatic bit [31:0] wcount(int a);
    return 32'(beats[a] >> 2) * BLOCKS_PER_LINE;
  endfunction

  always @(negedge clk) begin : drive_antennas
    for (int a = 0; a < 2; a++) begin
      bit due;
      bit [31:0] data;
      due = 0;
      if (beat_mode[a] == BEATS_NOMINAL) begin
        beat_phase[a] += 1023 * period_ps;
        if (beat_phase[a] >= 100_000_000) begin
          beat_phase[a] -= 100_000_000;
          due = 1;
        end
      end else if (beat_mode[a] == BEATS_EVERY) begin
        beat_phase[a]++;
        if (beat_phase[a] >= longint'(beat_interval[a])) begin
          beat_phase[a] = 0;
          due = 1;
        end
      end
      if (beat_limit[a] >= 0 && beats[a] >= beat_limit[a]) due = 0;

      // send a beat, or noise with valid low
      if (due) begin
        data = antennas[a].next_beat();
        model.beat(a, data);
        beats[a]++;
      end else begin
        data = rng();
      end
      if (a == 0) begin
        ant0_valid = due;
        ant0_data = data;
      end else begin
        ant1_valid = due;
        ant1_data = data;
      end
    end
  end

  // Dump stream

  logic [63:0] dump_beat [20];
  int dump_index;
  int dump_starts;
  int dump_start_channel;
  bit dump_stalled;
  logic [63:0] stalled_data;
  logic stalled_last;
  int ready_mode;
  int ready_percent;
  longint dump_quiet;

  // At each falling edge, dump_tready is chosen for the next rising edge, and a beat that is
  // valid now moves at that edge if the new dump_tready is high.
  always @(negedge clk) begin : watch_dumps
    logic ready;
    case (ready_mode)
      READY_LOW: ready = 1'b0;
      READY_RANDOM: ready = rng_range(0, 99) < ready_percent;
      default: ready = 1'b1;
    endcase

    if (rst_n !== 1'b1) begin
      if (dump_index != 0) cut_dumps++;
      dump_index = 0;
      dump_stalled = 0;
    end else if (monitor_armed) begin
      if (dump_stalled) begin
        if (dump_tvalid !== 1'b1) fail("dump_tvalid fell before its beat was taken");
        else if (dump_tdata !== stalled_data || dump_tlast !== stalled_last)
          fail("dump beat changed while dump_tready was low");
      end
      if (dump_tvalid === 1'b1) begin
        dump_quiet = 0;
        if (no_dumps_expected) fail("dump_tvalid rose while no dump was expected");
        if (ready) begin
          if ($isunknown(dump_tdata) || $isunknown(dump_tlast))
            fail($sformatf("dump beat %0d is unknown", dump_index));
          if (dump_tlast !== (dump_index == 19))
            fail($sformatf("dump_tlast is %b on beat %0d", dump_tlast, dump_index));
          if (dump_index == 0) begin
            dump_start_channel = int'(dump_tdata[5:0]);
            dump_starts++;
          end
          dump_beat[dump_index] = dump_tdata;
          dump_index++;
          if (dump_index == 20) begin
            check_dump();
            dump_index = 0;
          end
          dump_stalled = 0;
        end else begin
          dump_stalled = 1;
          stalled_data = dump_tdata;
          stalled_last = dump_tlast;
        end
      end else begin
        if ($isunknown(dump_tvalid)) fail("dump_tvalid is unknown");
        if (dump_index != 0) begin
          fail($sformatf("dump_tvalid fell after beat %0d of a dump", dump_index));
          dump_index = 0;
        end
        dump_stalled = 0;
        dump_quiet++;
      end
    end
    dump_tready = ready;
  end

  function automatic string tap_text(logic [63:0] beat);
    return $sformatf("I %0d Q %0d", $signed(beat[27:0]), $signed(beat[59:32]));
  endfunction

  function automatic void check_dump();
    dump_beats_t expected;
    int ch = int'(dump_beat[0][5:0]);
    int engine = engine_of(ch);
    bit [15:0] number = dump_beat[0][31:16];
    bit [15:0] gap;
    int skipped = 0;
    bit same = 1;

    dump_engines[dumps_total] = 1'(engine);
    dumps_total++;

    // reserved bits and sign extension
    if (dump_beat[0][7:6] != 0 || dump_beat[0][15:10] != 0)
      fail($sformatf("channel %0d dump %0d: reserved header bits set (%h)", ch, number,
                     dump_beat[0]));
    for (int b = 2; b < 20; b++)
      if (dump_beat[b][31:28] != {4{dump_beat[b][27]}} || dump_beat[b][63:60] != {4{dump_beat[b][59]}})
        fail($sformatf("channel %0d dump %0d beat %0d: sign not repeated (%h)", ch, number, b,
                       dump_beat[b]));

    if (ch >= CHANNELS) begin
      fail($sformatf("dump %0d of channel %0d, which does not exist with %0d lanes", number, ch,
                     LANES));
      return;
    end
    if (!tracked[ch]) begin
      fail($sformatf("dump %0d of channel %0d, which is not enabled", number, ch));
      return;
    end
    // The model assumes that no block is dropped. Only the overloads of the turns run drop
    // blocks, and their samples are all zero, so that the sums stay exact.
    if (dump_beat[0][8] && !drops_expected) fail($sformatf("channel %0d dump %0d flags dropped blocks", ch, number));

    // find the model's dump of the same integration
    forever begin
      if (!model.next_dump(ch, expected)) begin
        fail($sformatf("channel %0d dump %0d came before the model has its samples", ch, number));
        bad_dumps[ch]++;
        return;
      end
      gap = number - expected[0][31:16];
      if (gap == 0) break;
      if (gap >= 16'h8000 || skipped >= 64) begin
        fail($sformatf("channel %0d: dump %0d came, the model expects dump %0d", ch, number,
                       expected[0][31:16]));
        bad_dumps[ch]++;
        dumps[ch]++;
        return;
      end
      skipped++;
    end
    lost_dumps[engine] += skipped;
    if (dump_beat[0][9] != (skipped > 0))
      fail($sformatf("channel %0d dump %0d: lost flag %b after %0d lost dumps", ch, number,
                     dump_beat[0][9], skipped));

    // compare all beats, the flags aside
    for (int b = 0; b < 20; b++) begin
      logic [63:0] mask = b == 0 ? ~64'h300 : ~64'h0;
      if ((dump_beat[b] & mask) !== (expected[b] & mask)) begin
        same = 0;
        if (mismatch_prints < 24) begin
          mismatch_prints++;
          if (b < 2)
            $display("  channel %0d dump %0d beat %0d: seen %h expected %h", ch, number, b,
                     dump_beat[b], expected[b]);
          else
            $display("  channel %0d dump %0d beat %0d: seen %s expected %s", ch, number, b,
                     tap_text(dump_beat[b]), tap_text(expected[b]));
        end
      end
    end
    if (!same) begin
      bad_dumps[ch]++;
      fail($sformatf("channel %0d dump %0d differs from the model", ch, number));
    end
    for (int b = 2; b < 20; b++) begin
      longint tap_i = longint'($signed(dump_beat[b][27:0]));
      longint tap_q = longint'($signed(dump_beat[b][59:32]));
      if (tap_i < 0) tap_i = -tap_i;
      if (tap_q < 0) tap_q = -tap_q;
      if (tap_i > largest_tap[ch]) largest_tap[ch] = tap_i;
      if (tap_q > largest_tap[ch]) largest_tap[ch] = tap_q;
    end
    dumps[ch]++;
    last_sequence[ch] = number;
  endfunction

  // Register port

  int port_gap_max;
  int port_cycles_last;
  bit port_ack_seen;
  bit port_req_seen;

  // Sample the handshake a little after the host's edge, where both sides are settled.
  always @(negedge port_clk) begin : watch_port
    #1;
    if (port_armed && port_rst_n === 1'b1) begin
      if ($isunknown(port_ack)) fail("port_ack is unknown");
      if (port_ack === 1'b1 && !port_ack_seen && !port_req_seen)
        fail("port_ack rose with no request");
      if (port_ack === 1'b0 && port_ack_seen && port_req_seen)
        fail("port_ack fell while the request was held");
    end
    port_ack_seen = port_ack === 1'b1;
    port_req_seen = port_req === 1'b1;
    if (port_rst_n !== 1'b1) port_ack_seen = 0;
  end

  // One process drives the handshake; callers queue a job and wait for it.
  bit job_write;
  bit [15:0] job_addr;
  bit [31:0] job_wdata;
  bit [31:0] job_rdata;
  bit job_done;
  int jobs_issued;
  int jobs_served;

  // A state access waits at most 40 core cycles; with the synchronizers of both clocks an
  // access outside resets must end within 20 port cycles.
  localparam int PORT_LATENCY_LIMIT = 20;
  int port_latency_max;

  // port_clk cycles for which the host holds port_req high after port_ack rises
  int port_hold_cycles = 0;

  task automatic serve_port();
    forever begin
      int waited;
      bit in_reset;
      bit reset_seen;

      wait (jobs_issued != jobs_served);
      job_done = 0;
      job_rdata = '0;
      waited = 0;
      if (port_gap_max > 0) repeat (rng_range(0, port_gap_max)) @(negedge port_clk);
      @(negedge port_clk);
      while (port_ack !== 1'b0 && port_rst_n === 1'b1 && waited <= PORT_TIMEOUT) begin
        @(negedge port_clk);
        if (++waited > PORT_TIMEOUT) fail("port_ack stays high");
      end

      // hold the request until the acknowledge, or until a port reset ends it
      in_reset = port_rst_n !== 1'b1;
      reset_seen = in_reset || rst_n !== 1'b1;
      port_write = job_write;
      port_addr = job_addr;
      port_wdata = job_write ? job_wdata : rng();
      port_req = 1'b1;
      waited = 0;
      forever begin
        @(negedge port_clk);
        waited++;
        if (port_rst_n !== 1'b1 || rst_n !== 1'b1) reset_seen = 1;
        if (!in_reset && port_rst_n !== 1'b1) break;
        if (port_rst_n === 1'b1) in_reset = 0;
        if (port_ack === 1'b1) begin
          job_rdata = port_rdata;
          job_done = 1;
          break;
        end
        if (waited > PORT_TIMEOUT) begin
          fail($sformatf("no port_ack for %s at %h", job_write ? "write" : "read", job_addr));
          break;
        end
      end
      if (job_done) repeat (port_hold_cycles) @(negedge port_clk);
      port_req = 1'b0;
      port_cycles_last = waited;
      if (job_done && !reset_seen) begin
        if (waited > port_latency_max) port_latency_max = waited;
        if (waited > PORT_LATENCY_LIMIT)
          fail($sformatf("port access at %h took %0d port cycles", job_addr, waited));
      end
      jobs_served++;
    end
  endtask

  function automatic void record_write(bit [15:0] addr, bit [31:0] data);
    model.port_write(addr, data, wcount(0), wcount(1));
    if (addr < 16'h1000) begin
      memory_image[addr] = data;
      memory_written[addr] = 1;
    end
    if (addr >= ADDR_K1 && addr <= ADDR_CODE_BASE) gains[addr - ADDR_K1] = data;
    if (addr >= ADDR_OVL_LEN && addr < ADDR_OVL_LEN + 16)
      overlay_lengths[addr - ADDR_OVL_LEN] = int'(data[10:0]);
  endfunction

  // Requests that meet

  // The checks of requests that meet count, for each, the cycles in which both requests really
  // came together. The counts look inside the design, so only the testbench's own build
  // (RTL_PROBES) has them. The sign-off builds the bench without it, also for the netlists, and
  // there the checks still run and judge their outcomes at the ports, but count nothing.
  int probe_channel;
  int probe_enable_class;
  int meetings_enable_parking;
  int meetings_refused_clear;
  int meetings_code_write;
  int meetings_word7_loop;
  int meetings_forward_span;
  int meetings_park_wait;
  int meetings_release_save;
  int meetings_queued_pair;
  int meetings_reset_dump;
  int park_wait_first;
  int park_wait_last;
  int last_beat_at [WAIT_FOLLOWED];
  int held_left_at [2];
  int parked_at [2];
  int meetings_stale_count;

  localparam int ENABLE_NOT_TAKEN = 0;
  localparam int ENABLE_TAKEN_ACTIVE = 1;
  localparam int ENABLE_TAKEN_PARKING = 2;
  localparam int ENABLE_TAKEN_PARKED = 3;

`ifdef RTL_PROBES
  localparam bit PROBES = 1;

  logic [CHANNELS-1:0] probe_active;
  logic [CHANNELS-1:0] probe_parking;
  logic [CHANNELS-1:0] probe_enable_take;
  logic [CHANNELS-1:0] probe_refused;
  logic                probe_refused_clear;
  logic [31:0]         probe_clear_bits;
  logic [3:0]          probe_code_meet;
  logic                probe_word7_loop;
  logic [1:0]          probe_forward7;
  logic [1:0]          probe_staged_boundary;
  logic [1:0]          probe_leave;
  logic [CHANNELS-1:0] active_before;
  logic [CHANNELS-1:0] parking_before;
  bit [1:0]            forward_resident;

  assign probe_active = dut.active;
  assign probe_parking = {dut.u_engine1.parking, dut.u_engine0.parking};
  assign probe_enable_take = dut.enable_take;
  assign probe_refused = dut.refused;
  assign probe_refused_clear = dut.u_csr.csr_write && dut.u_csr.offset == 6'(ADDR_REFUSED_LO);
  assign probe_clear_bits = dut.u_csr.cross_wdata;

  // the port writes a code memory word that an engine asks for in the same cycle
  for (genvar m = 0; m < 4; m++) begin : g_code_probe
    assign probe_code_meet[m] = dut.u_code_mem.port_req[m] && dut.u_code_mem.port_write
      && ((dut.u_code_mem.engine0_req[m] && dut.u_code_mem.engine0_addr[9*m +: 9] == dut.u_code_mem.port_addr)
       || (dut.u_code_mem.engine1_req[m] && dut.u_code_mem.engine1_addr[9*m +: 9] == dut.u_code_mem.port_addr));
  end

  // the port writes word 7 of a channel that the loop processor asks for in the same cycle
  assign probe_word7_loop = dut.st_req[3] && dut.st_write[3] && dut.st_addr[29:27] == 3'd7
                            && dut.st_req[2] && dut.st_addr[35:30] == dut.st_addr[26:21];

  // a forwarded word 7 reaches the running copy, and a boundary takes a staged length
  assign probe_forward7 = {dut.u_engine1.u_nco.forward_hit && dut.u_engine1.u_nco.fwd_addr[2:0] == 3'd7,
                           dut.u_engine0.u_nco.forward_hit && dut.u_engine0.u_nco.fwd_addr[2:0] == 3'd7};
  assign probe_staged_boundary = {
    dut.u_engine1.u_nco.mode == 3'd3 && dut.u_engine1.u_nco.slen != 0
      && dut.u_engine1.u_nco.sfrom == dut.u_engine1.u_nco.k + 16'd1,
    dut.u_engine0.u_nco.mode == 3'd3 && dut.u_engine0.u_nco.slen != 0
      && dut.u_engine0.u_nco.sfrom == dut.u_engine0.u_nco.k + 16'd1};
  assign probe_leave = {dut.u_engine1.u_nco.switch_take || dut.u_engine1.u_nco.release_take,
                        dut.u_engine0.u_nco.switch_take || dut.u_engine0.u_nco.release_take};

  // an engine is left with no channel while the accumulators of the channel before are unsaved
  logic [1:0] probe_release_save;
  // two loop inputs of one engine wait at the loop processor
  logic [1:0] probe_queued_pair;
  bit [1:0]   queued_pair_before;

  assign probe_release_save = {
    dut.u_engine1.u_nco.do_release && dut.u_engine1.u_nco.switch_pending
      && !dut.u_engine1.u_nco.discard_pending,
    dut.u_engine0.u_nco.do_release && dut.u_engine0.u_nco.switch_pending
      && !dut.u_engine0.u_nco.discard_pending};
  assign probe_queued_pair = {dut.u_loop.u_queue.count[1] == 2'd2,
                              dut.u_loop.u_queue.count[0] == 2'd2};

  // a dump flag is in the correlation pipeline as the core reset falls
  logic [1:0] probe_dump_flags;

  assign probe_dump_flags = {|dut.u_engine1.u_datapath.dump, |dut.u_engine0.u_datapath.dump};

  always @(negedge rst_n) begin : watch_reset_flags
    if (clock_stopped && |probe_dump_flags) meetings_reset_dump++;
  end

  always @(negedge clk) begin : watch_meetings
    // an enable of the probed channel is taken in the cycle after the scheduler decides on it
    if (probe_enable_take[probe_channel]) begin
      probe_enable_class = !active_before[probe_channel] ? ENABLE_TAKEN_PARKED :
                           parking_before[probe_channel] ? ENABLE_TAKEN_PARKING : ENABLE_TAKEN_ACTIVE;
      if (probe_enable_class == ENABLE_TAKEN_PARKING) meetings_enable_parking++;
    end
    active_before = probe_active;
    parking_before = probe_parking;

    if (probe_refused[probe_channel] && probe_refused_clear && probe_clear_bits[probe_channel % 32])
      meetings_refused_clear++;
    if (|probe_code_meet) meetings_code_write++;
    if (probe_word7_loop) meetings_word7_loop++;

    for (int e = 0; e < 2; e++) begin
      if (probe_release_save[e]) meetings_release_save++;
      if (probe_queued_pair[e] && !queued_pair_before[e]) meetings_queued_pair++;
      if (probe_staged_boundary[e] && forward_resident[e]) meetings_forward_span++;
      if (probe_leave[e]) forward_resident[e] = 0;
      if (probe_forward7[e]) forward_resident[e] = 1;
    end
    queued_pair_before = probe_queued_pair;
  end

  // Follow each wait of a boundary block for the dump buffer from its first cycle (wait cycle 0).
  // It ends in a park, or in the cycle that the held dump's last beat leaves the buffer, which
  // may come after the block has issued at the end of its wait.
  logic [1:0] probe_dump_wait;
  logic [1:0] probe_boundary_issue;
  logic [1:0] probe_park_run;
  logic [1:0] probe_last_beat;
  bit [1:0]   wait_open;
  bit [1:0]   wait_issued;
  int         wait_age [2];

  assign probe_dump_wait = {dut.u_engine1.u_nco.dump_wait, dut.u_engine0.u_nco.dump_wait};
  assign probe_boundary_issue = {dut.u_engine1.u_nco.do_first, dut.u_engine0.u_nco.do_first};
  assign probe_park_run = {dut.u_engine1.u_nco.park_run, dut.u_engine0.u_nco.park_run};
  assign probe_last_beat = {dut.u_engine1.u_datapath.u_dump_buffer.finish,
                            dut.u_engine0.u_datapath.u_dump_buffer.finish};

  always @(negedge clk) begin : watch_dump_waits
    for (int e = 0; e < 2; e++) begin
      if (!wait_open[e] && probe_dump_wait[e]) begin
        wait_open[e] = 1;
        wait_issued[e] = 0;
        wait_age[e] = 0;
      end
      if (wait_open[e]) begin
        if (probe_last_beat[e]) begin
          last_beat_at[wait_age[e]]++;
          held_left_at[e] = wait_age[e];
          wait_open[e] = 0;
        end else if (!wait_issued[e] && !probe_dump_wait[e]) begin
          if (probe_boundary_issue[e]) begin
            wait_issued[e] = 1;
          end else begin
            if (probe_park_run[e]) begin
              meetings_park_wait++;
              parked_at[e] = wait_age[e];
              if (park_wait_first < 0 || wait_age[e] < park_wait_first) park_wait_first = wait_age[e];
              if (wait_age[e] > park_wait_last) park_wait_last = wait_age[e];
            end
            wait_open[e] = 0;
          end
        end
        wait_age[e]++;
        if (wait_age[e] == WAIT_FOLLOWED) wait_open[e] = 0;
      end
    end
  end
`else
  localparam bit PROBES = 0;
`endif

  // Report the meetings of one check, which must have happened at least once.
  function automatic void report_meetings(string what, int count);
    if (!PROBES) begin
      note($sformatf("%s: meetings not counted, the build has no RTL probes", what));
      return;
    end
    note($sformatf("%s: %0d meetings", what, count));
    if (count == 0) fail($sformatf("%s: the requests never met", what));
  endfunction

  // last falling edge of the port clock
  realtime port_fell_at = 0;

  always @(negedge port_clk) port_fell_at = $realtime;

  // last rise of the port acknowledge
  realtime port_ack_rose_at = 0;

  always @(posedge port_ack) port_ack_rose_at = $realtime;

  // A core reset falls in the cycle of a grant of a code memory to the port.
  int meetings_reset_code;
  logic [3:0] probe_code_grant;

`ifdef RTL_PROBES
  assign probe_code_grant = dut.u_code_mem.port_gnt;
`else
  assign probe_code_grant = '0;
`endif

  // Resets and scoreboard restarts

  // Start a fresh model after a core reset. The block keeps its memories, so the model gets
  // them again.
  function automatic void restart_scoreboard();
    model = new();
    for (int addr = 0; addr < 4096; addr++)
      if (memory_written[addr]) model.port_write(16'(addr), memory_image[addr], 0, 0);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      tracked[ch] = 0;
      parking[ch] = 0;
    end
    for (int i = 0; i < 9; i++) gains[i] = 0;
    for (int s = 0; s < 16; s++) overlay_lengths[s] = 0;
    for (int a = 0; a < 2; a++) begin
      beats[a] = 0;
      beat_phase[a] = 0;
      beat_limit[a] = -1;
      if (antennas[a] != null) antennas[a].restart();
    end
  endfunction

  // Setup

  function automatic bit [31:0] default_gain(int i, bit [31:0] code_base);
    case (i)
      GAIN_K1: return 32'h2000;
      GAIN_K2: return 32'h200;
      GAIN_K3: return 32'h20;
      GAIN_F1: return 32'h400;
      GAIN_F2: return 32'h40;
      GAIN_KD: return 32'h800;
      GAIN_KCA: return 32'h40;
      GAIN_CARRIER_BASE: return CARRIER_IF;
      default: return code_base;
    endcase
  endfunction

  function automatic tb_satellite make_satellite(int id, int overlay_length, bit blank = 0);
    tb_satellite sat = new(id, overlay_length, blank);
    return sat;
  endfunction

  function automatic tb_channel new_channel(int ch, int sat, bit [31:0] rate, bit [31:0] block);
    tb_channel chan = new(ch, sat, satellites[sat].overlay_length, gains[GAIN_CARRIER_BASE], rate,
                          block);
    return chan;
  endfunction

  // Every enabled channel gave at least the dumps asked for, all equal to the model's.
  function automatic int count_good_channels(bit [63:0] mask, int min_dumps);
    int good = 0;
    if (mask >> CHANNELS != 0) fail($sformatf("mask %h names channels beyond %0d", mask, CHANNELS - 1));
    for (int ch = 0; ch < CHANNELS; ch++)
      if (mask[ch]) begin
        if (dumps[ch] >= min_dumps && bad_dumps[ch] == 0) good++;
        else if (dumps[ch] < min_dumps)
          fail($sformatf("channel %0d gave %0d dumps, expected at least %0d", ch, dumps[ch], min_dumps));
      end
    return good;
  endfunction

  function automatic bit [63:0] channel_mask(int first, int count);
    bit [63:0] mask = '0;
    for (int ch = first; ch < first + count; ch++) mask[ch] = 1;
    return mask;
  endfunction

  function automatic bit [63:0] all_channels();
    return channel_mask(0, CHANNELS);
  endfunction

  // Sequences

  // Tasks live in a class so that each is compiled once rather than at every call.
  class tb_sequences;
    int sweep_completed;
    int sweep_dropped;
    int sat_even;
    int sat_odd;

    // parts of a run after its first, and the failures before each
    string part_names [$];
    int part_first_errors [$];

    task automatic finish_run();
      string parts = "";

      // failures of each part
      if (part_names.size() > 0) begin
        parts = $sformatf(" (%s %0d", test, part_first_errors[0]);
        foreach (part_names[i]) begin
          int next = i + 1 < part_names.size() ? part_first_errors[i + 1] : errors;
          parts = {parts, $sformatf(", %s %0d", part_names[i], next - part_first_errors[i])};
        end
        parts = {parts, ")"};
      end
      $display("[%t] %s: %0d dumps checked, %0d cycles, longest port access %0d port cycles, %0d failures%s",
               $realtime, test, dumps_total, cycle, port_latency_max, errors, parts);
      if (errors == 0) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("BENCH FAIL: %0d failures in test %s", errors, test);
        $fatal(1, "BENCH FAIL");
      end
    endtask

    // Fast streams give a beat every interval cycles. The runs scale the interval with
    // 16 / LANES, so that an engine meets the blocks at the same rate whatever LANES is.
    task automatic set_beats(int mode, int interval = 1);
      for (int a = 0; a < 2; a++) begin
        beat_mode[a] = mode;
        beat_interval[a] = interval;
      end
    endtask

    task automatic wait_dump_quiet(int quiet_cycles);
      while (dump_quiet < quiet_cycles || dump_index != 0) @(negedge clk);
    endtask

    task automatic port_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                               output bit [31:0] rdata, output bit done);
      int ticket;
      wait (jobs_served == jobs_issued);
      ticket = jobs_issued;
      job_write = write;
      job_addr = addr;
      job_wdata = wdata;
      jobs_issued = ticket + 1;
      wait (jobs_served == ticket + 1);
      rdata = job_rdata;
      done = job_done;
    endtask

    task automatic reg_write(bit [15:0] addr, bit [31:0] data);
      bit [31:0] unused;
      bit done;
      port_access(1, addr, data, unused, done);
      if (done) record_write(addr, data);
    endtask

    task automatic reg_read(input bit [15:0] addr, output bit [31:0] data);
      bit done;
      port_access(0, addr, 0, data, done);
      if (!done) fail($sformatf("read at %h did not complete", addr));
    endtask

    task automatic expect_read(bit [15:0] addr, bit [31:0] expected, string what);
      bit [31:0] data;
      reg_read(addr, data);
      if (data !== expected) fail($sformatf("%s: read %h at %h, expected %h", what, data, addr, expected));
    endtask

    task automatic read_pair(input bit [15:0] addr, output bit [63:0] value);
      bit [31:0] low;
      bit [31:0] high;
      reg_read(addr, low);
      reg_read(addr + 1, high);
      value = {high, low};
    endtask

    // Waits
    task automatic wait_cycles(longint count);
      repeat (count) @(negedge clk);
    endtask

    // Delay the next port request by a number of core cycles beyond the shortest spacing of two
    // requests. The port clock's low phase is stretched by the part of a port cycle, and the
    // whole port cycles are waited.
    task automatic port_delay(int core_cycles);
      int whole = int'($floor(real'(core_cycles) * period_ns / port_period_ns));
      port_stretch_ns = real'(core_cycles) * period_ns - real'(whole) * port_period_ns;
      @(negedge port_clk);
      wait (port_stretch_ns == 0.0);
      repeat (whole) @(negedge port_clk);
    endtask

    // Channels of engine 1 whose loads queue ahead of a probed channel. Their start blocks are
    // far behind the samples, so every one of them is refused.
    function automatic bit [63:0] refused_queue(int count);
      return channel_mask(CHANNELS_PER_ENGINE, count);
    endfunction

    task automatic write_refused_queue(int count);
      for (int ch = CHANNELS_PER_ENGINE; ch < CHANNELS_PER_ENGINE + count; ch++)
        reg_write(state_addr(ch, 3, 0), wcount(1) - 32'd5000);
    endtask

    // An enable written while a park of the same channel is still in progress. The park waits
    // behind the loads of a queue of refused channels, so that the scheduler takes it close to the
    // enable, whose delay behind the park's write is swept over the cycles around the park. A read
    // of ACTIVE one cycle later, in a trial of its own, tells whether the channel still counted as
    // enabled.
    task automatic check_enable_during_park();
      int queued = 12;
      int probed = CHANNELS - 1;
      bit [63:0] group = refused_queue(queued);
      bit still_active [int];
      bit restarted [int];
      int classes [4] = '{0, 0, 0, 0};
      int in_park = 0;
      tb_channel chan;

      probe_channel = probed;
      meetings_enable_parking = 0;
      write_refused_queue(queued);
      beat_mode[1] = BEATS_EVERY;
      beat_interval[1] = lines(2);

      // the probed channel runs alone on engine 1, with an integration too long to end here
      chan = new_channel(probed, sat_odd, BLOCK_ALIGNED_RATE, 0);
      chan.len = 50;
      chan.iper = 0;
      write_channel(chan, 1);
      while (wcount(1) < 32'(lines(100))) wait_cycles(100);

      for (int delay = 12; delay < 25; delay++)
        for (int enable = 0; enable < 2; enable++) begin
          bit [31:0] active;

          // restart it with a backlog, so that it is resident when the park comes
          reg_write(state_addr(probed, 3, 0), wcount(1) - 32'(lines(100)));
          enable_channels(64'h1 << probed, '0, 300);
          probe_enable_class = ENABLE_NOT_TAKEN;
          reg_write(ADDR_ENABLE_LO, group[31:0]);
          reg_write(ADDR_PARK_LO, 32'h1 << probed);
          if (enable == 1) begin
            port_delay(delay);
            reg_write(ADDR_ENABLE_LO, 32'h1 << probed);
            classes[probe_enable_class]++;
          end else begin
            port_delay(delay + 1);
            reg_read(ADDR_ACTIVE_LO, active);
            still_active[delay] = active[probed];
          end
          wait_cycles(200);
          reg_read(ADDR_ACTIVE_LO, active);
          if (enable == 1) restarted[delay] = active[probed];
          else if (active[probed]) fail($sformatf("channel %0d did not park", probed));
          if (active[probed]) park_channels(64'h1 << probed, 0);
          model.park(probed);
          tracked[probed] = 0;
        end
      beat_mode[1] = BEATS_OFF;
      reg_write(ADDR_REFUSED_LO, group[31:0]);
      expect_refused(0, "after the enables during a park");

      // An enable written while ACTIVE still shows the channel is ignored, and one written once
      // ACTIVE has cleared starts it. Between the two, the enable meets the clear of ACTIVE.
      foreach (still_active[delay]) if (still_active[delay]) in_park++;
      if (in_park == 0 || in_park == still_active.num())
        fail("the enables behind a park do not span the clear of ACTIVE");
      foreach (restarted[delay]) begin
        if (still_active[delay] && restarted[delay])
          fail($sformatf("channel %0d started again by an enable at delay %0d behind its park, while ACTIVE still showed it",
                         probed, delay));
        if (still_active.exists(delay - 1) && !still_active[delay - 1] && !restarted[delay])
          fail($sformatf("channel %0d stayed parked after an enable at delay %0d behind its park, once ACTIVE had cleared",
                         probed, delay));
      end
      if (PROBES)
        note($sformatf("%0d enables behind a park: %0d taken before the park, %0d while it parked, %0d after it",
                       restarted.num(), classes[ENABLE_TAKEN_ACTIVE], classes[ENABLE_TAKEN_PARKING],
                       classes[ENABLE_TAKEN_PARKED]));
      report_meetings("enable during a park", meetings_enable_parking);
    endtask

    // A refusal sets REFUSED in the cycle that software clears it. The refusal waits behind a
    // queue of refused loads, and the clear's delay behind the enable is swept over the cycles
    // around it. A read of REFUSED at the same delay tells whether the refusal came first.
    task automatic check_refused_clear();
      int queued = 7;
      int probed = CHANNELS_PER_ENGINE + queued;
      bit [63:0] group = refused_queue(queued + 1);
      bit seen_before [int];
      bit left_set [int];
      int ahead = 0;
      int behind = 0;

      probe_channel = probed;
      meetings_refused_clear = 0;
      write_refused_queue(queued + 1);
      for (int delay = 14; delay < 29; delay++)
        for (int clear = 0; clear < 2; clear++) begin
          bit [31:0] value;
          reg_write(ADDR_ENABLE_LO, group[31:0]);
          port_delay(delay);
          if (clear == 1) begin
            reg_write(ADDR_REFUSED_LO, 32'h1 << probed);
            wait_cycles(100);
            reg_read(ADDR_REFUSED_LO, value);
            left_set[delay] = value[probed];
          end else begin
            reg_read(ADDR_REFUSED_LO, value);
            seen_before[delay] = value[probed];
            wait_cycles(100);
          end
          reg_write(ADDR_REFUSED_LO, group[31:0]);
          expect_read(ADDR_REFUSED_LO, 0, "REFUSED_LO after clearing the queue");
        end

      // a clear at or before the refusal leaves the bit set, a later clear removes it
      foreach (left_set[delay]) begin
        if (seen_before[delay]) behind++;
        else ahead++;
        if (left_set[delay] == seen_before[delay])
          fail($sformatf("REFUSED bit %0d is %b after a clear at delay %0d behind the enable, and a read at that delay gave %b",
                         probed, left_set[delay], delay, seen_before[delay]));
      end
      note($sformatf("REFUSED cleared %0d times before or with the refusal and %0d times after it", ahead, behind));
      if (ahead == 0 || behind == 0) fail("the clears of REFUSED do not span the refusal");
      report_meetings("refusal and clear of REFUSED", meetings_refused_clear);
    endtask

    task automatic wait_dumps(int ch, int count, longint limit, string what);
      longint start = cycle;
      while (dumps[ch] < count && cycle - start < limit) @(negedge clk);
      if (dumps[ch] < count)
        fail($sformatf("%s: channel %0d has %0d dumps after %0d cycles, expected %0d", what, ch,
                       dumps[ch], limit, count));
    endtask

    task automatic power_up();
      // Let the reset synchronizers settle to released first. A synchronizer that starts at
      // a random 0 would otherwise give its registers no reset edge, and a two-state simulator
      // applies an asynchronous clear only at an edge. The design's assertions hold only after
      // a reset, so they stay off until the core has taken it at a clk edge.
      repeat (3) @(posedge port_clk);
      rst_n = 1'b0;
      port_rst_n = 1'b0;
      repeat (4) @(posedge clk);
      #1;
      design_checks_armed = 1;
      repeat (20) @(posedge port_clk);
      #5;
      rst_n = 1'b1;
      port_rst_n = 1'b1;
      repeat (4) @(negedge port_clk);
      monitor_armed = 1;
      port_armed = 1;
      note("out of reset");
    endtask

    // Assert resets from a point between edges, for a number of port_clk cycles.
    task automatic pulse_reset(bit core, bit port, int port_cycles);
      @(posedge port_clk);
      #7;
      if (core) begin
        set_beats(BEATS_OFF);
        rst_n = 1'b0;
        restart_scoreboard();
      end
      if (port) port_rst_n = 1'b0;
      repeat (port_cycles) @(posedge port_clk);
      #7;
      if (core) rst_n = 1'b1;
      if (port) port_rst_n = 1'b1;
    endtask

    // Assert the core reset and hold the core clock low from its next falling edge until the reset
    // has been released. The core then takes the reset at the first edges after the clock runs
    // again. The dump monitor sees no clock edge in the reset, so a dump in flight is cut here.
    task automatic pulse_reset_clock_stopped(int port_cycles);
      set_beats(BEATS_OFF);
      if (dump_index != 0) cut_dumps++;
      dump_index = 0;
      dump_stalled = 0;
      clock_stopped = 1;
      rst_n = 1'b0;
      restart_scoreboard();
      repeat (port_cycles) @(posedge port_clk);
      #7;
      rst_n = 1'b1;
      @(posedge port_clk);
      clock_stopped = 0;
    endtask

    // Start the next part of a run from the state of a fresh run: no samples, both resets, a new
    // scoreboard, and the random draws restarted from the seed, so that a change to an earlier
    // part leaves this one as it was. The code memories keep their contents through the resets.
    task automatic start_part(string name);
      set_beats(BEATS_OFF);
      ready_mode = READY_HIGH;
      wait_dump_quiet(300);
      part_names.push_back(name);
      part_first_errors.push_back(errors);
      note($sformatf("%0d failures so far, both resets before the %s", errors, name));
      pulse_reset(1, 1, 16);
      repeat (4) @(negedge port_clk);
      rng_seed(seed);
    endtask

    task automatic write_gains(bit [31:0] code_base, bit [31:0] kd = 32'h800);
      for (int i = 0; i < 9; i++)
        reg_write(ADDR_K1 + 16'(i), i == GAIN_KD ? kd : default_gain(i, code_base));
    endtask

    task automatic load_satellite(tb_satellite sat);
      for (int mem = MEM_PILOT; mem <= MEM_DATA; mem++)
        for (int w = 0; w < 32; w++)
          for (int half = 0; half < 2; half++)
            reg_write(memory_addr(mem, sat.id, w, half), sat.word(mem, w)[32 * half +: 32]);
      for (int w = 0; w < sat.overlay_words(); w++)
        for (int half = 0; half < 2; half++)
          reg_write(memory_addr(MEM_OVERLAY, sat.id, w, half), sat.word(MEM_OVERLAY, w)[32 * half +: 32]);
      for (int w = 30; w < 34; w++)
        for (int half = 0; half < 2; half++)
          reg_write(memory_addr(MEM_SYMBOL, sat.id, w % 32, half),
                    sat.word(MEM_SYMBOL, w % 32)[32 * half +: 32]);
      reg_write(ADDR_OVL_LEN + 16'(sat.id), 32'(sat.overlay_length));
      satellites[sat.id] = sat;
    endtask

    task automatic write_channel(tb_channel chan, bit with_spare = 0);
      for (int word = 0; word < 8; word++)
        for (int half = 0; half < 2; half++)
          if (word != 3 || half == 0 || with_spare)
            reg_write(state_addr(chan.ch, word, half), chan.word(word)[32 * half +: 32]);
      channels[chan.ch] = chan;
    endtask

    // Enable, checking the refusals against the start blocks' backlog at the time of the write.
    // A probe channel gets a write of word 0 probe_delay cycles behind the enable write, which
    // must be refused even while its load is still running.
    task automatic enable_channels(bit [63:0] mask, bit [63:0] refusals, int settle_cycles,
                                   int probe = -1, int probe_delay = 0);
      bit [31:0] refused [2];
      bit [31:0] active [2];

      if (mask >> CHANNELS != 0) fail($sformatf("enable of %h names channels beyond %0d", mask, CHANNELS - 1));
      for (int ch = 0; ch < CHANNELS; ch++)
        if (mask[ch] && !refusals[ch] && !tracked[ch]) begin
          model.enable(ch);
          tracked[ch] = 1;
        end
      if (mask[31:0] != 0) reg_write(ADDR_ENABLE_LO, mask[31:0]);
      if (mask[63:32] != 0) reg_write(ADDR_ENABLE_HI, mask[63:32]);

      // write word 0 of the probe channel as it loads
      if (probe >= 0) begin
        wait_cycles(probe_delay);
        reg_write(state_addr(probe, 0, 0), ~channels[probe].word(0)[31:0]);
        expect_read(ADDR_ERROR, 1, $sformatf("ERROR after writing word 0 of channel %0d as it is enabled", probe));
        reg_write(ADDR_ERROR, 1);
      end
      wait_cycles(settle_cycles);

      reg_read(ADDR_REFUSED_LO, refused[0]);
      reg_read(ADDR_REFUSED_HI, refused[1]);
      reg_read(ADDR_ACTIVE_LO, active[0]);
      reg_read(ADDR_ACTIVE_HI, active[1]);
      for (int ch = 0; ch < CHANNELS; ch++)
        if (mask[ch]) begin
          bit is_refused = refused[ch / 32][ch % 32];
          bit is_active = active[ch / 32][ch % 32];
          if (is_refused != refusals[ch])
            fail($sformatf("channel %0d: REFUSED is %b, expected %b", ch, is_refused, refusals[ch]));
          if (is_active == refusals[ch] && !parking[ch])
            fail($sformatf("channel %0d: ACTIVE is %b after the enable", ch, is_active));
          if (is_refused && !refusals[ch]) begin
            model.park(ch);
            tracked[ch] = 0;
          end
        end
    endtask

    task automatic request_park(bit [63:0] mask);
      if (mask[31:0] != 0) reg_write(ADDR_PARK_LO, mask[31:0]);
      if (mask[63:32] != 0) reg_write(ADDR_PARK_HI, mask[63:32]);
    endtask

    // Park, wait for ACTIVE to clear and the dumps to leave, then retire the channels.
    task automatic park_channels(bit [63:0] mask, bit check_state, bit requested = 0);
      bit [31:0] active [2];
      int polls = 0;

      for (int ch = 0; ch < CHANNELS; ch++) if (mask[ch]) parking[ch] = 1;
      if (!requested) request_park(mask);
      do begin
        reg_read(ADDR_ACTIVE_LO, active[0]);
        reg_read(ADDR_ACTIVE_HI, active[1]);
        polls++;
      end while ((({active[1], active[0]} & mask) != 0) && polls < 200);
      if (({active[1], active[0]} & mask) != 0)
        fail($sformatf("ACTIVE %h still shows parked channels %h", {active[1], active[0]}, mask));
      wait_dump_quiet(200);

      for (int ch = 0; ch < CHANNELS; ch++)
        if (mask[ch]) begin
          if (check_state && tracked[ch]) check_parked_state(ch);
          model.park(ch);
          tracked[ch] = 0;
          parking[ch] = 0;
        end
    endtask

    // Words 0 to 3 must continue the model's state without a boundary, word 3 keeps its free
    // half, and words 4 to 6 hold the loop updates of every dump so far.
    task automatic check_parked_state(int ch);
      bit [63:0] seen [8];
      bit [63:0] expected [4];
      bit [31:0] blocks;

      for (int word = 0; word < 7; word++) read_pair(state_addr(ch, word, 0), seen[word]);
      for (int word = 0; word < 4; word++) expected[word] = model.state_word(ch, word);
      blocks = seen[3][31:0] - expected[3][31:0];
      if (blocks >= 32'h8000_0000) begin
        fail($sformatf("channel %0d parked at block %0d, before the model's block %0d", ch,
                       seen[3][31:0], expected[3][31:0]));
        return;
      end
      if (!advance_state(expected, blocks, satellites[channels[ch].sat].overlay_length)) begin
        fail($sformatf("channel %0d parked at block %0d, past a boundary that gave no dump", ch,
                       seen[3][31:0]));
        return;
      end
      for (int word = 0; word < 3; word++)
        if (seen[word] !== expected[word])
          fail($sformatf("channel %0d parked: word %0d is %h, expected %h", ch, word, seen[word],
                         expected[word]));
      if (seen[3][63:32] !== channels[ch].spare)
        fail($sformatf("channel %0d parked: free half of word 3 is %h, written %h", ch,
                       seen[3][63:32], channels[ch].spare));
      for (int word = 4; word < 7; word++)
        if (seen[word] !== model.state_word(ch, word))
          fail($sformatf("channel %0d parked: loop word %0d is %h, expected %h", ch, word,
                         seen[word], model.state_word(ch, word)));
    endtask

    // Loop words of a running channel, once its dumps have all been taken.
    task automatic check_loop_words(int ch);
      bit [63:0] seen;
      for (int word = 4; word < 7; word++) begin
        read_pair(state_addr(ch, word, 0), seen);
        if (seen !== model.state_word(ch, word))
          fail($sformatf("channel %0d: loop word %0d is %h, expected %h", ch, word, seen,
                         model.state_word(ch, word)));
      end
    endtask

    // Stop the samples, let the engines finish, and look for boundaries that gave no dump.
    task automatic finish_traffic(int loop_checks);
      bit [31:0] busy [2];
      bit [31:0] again [2];
      int tries = 0;
      int checked = 0;

      set_beats(BEATS_OFF);
      ready_mode = READY_HIGH;
      do begin
        reg_read(ADDR_BUSY0, busy[0]);
        reg_read(ADDR_BUSY1, busy[1]);
        wait_cycles(300);
        reg_read(ADDR_BUSY0, again[0]);
        reg_read(ADDR_BUSY1, again[1]);
        tries++;
      end while ((busy[0] != again[0] || busy[1] != again[1]) && tries < 50);
      wait_dump_quiet(300);

      // A channel whose backlog is below TURN_BACKLOG gets no turn, so its last blocks may wait.
      for (int ch = 0; ch < CHANNELS; ch++)
        if (tracked[ch]) begin
          int a = engine_of(ch);
          bit [31:0] next = boundary_block(model.state_word(ch, 1), model.state_word(ch, 2),
                                           model.state_word(ch, 3));
          if ($signed(wcount(a) - next) > TURN_BACKLOG + 1)
            fail($sformatf("channel %0d: no dump for the boundary in block %0d, write counter %0d",
                           ch, next, wcount(a)));
        end
      for (int ch = 0; ch < CHANNELS && checked < loop_checks; ch++)
        if (tracked[ch] && dumps[ch] > 0) begin
          check_loop_words(ch);
          checked++;
        end
      note($sformatf("samples stopped at blocks %0d and %0d, %0d loop states read back", wcount(0),
                     wcount(1), checked));
    endtask

    task automatic expect_counters_clear(string what);
      expect_read(ADDR_DROPPED0, 0, {what, ": DROPPED0"});
      expect_read(ADDR_DROPPED1, 0, {what, ": DROPPED1"});
      expect_read(ADDR_LOST0, 0, {what, ": LOST0"});
      expect_read(ADDR_LOST1, 0, {what, ": LOST1"});
      expect_read(ADDR_ERROR, 0, {what, ": ERROR"});
      expect_read(ADDR_REFUSED_LO, 0, {what, ": REFUSED_LO"});
      expect_read(ADDR_REFUSED_HI, 0, {what, ": REFUSED_HI"});
    endtask

    task automatic read_status(output bit [2:0] status);
      bit [31:0] value;
      reg_read(ADDR_STATUS, value);
      if (value[31:3] != 0) fail($sformatf("STATUS reads %h", value));
      status = value[2:0];
    endtask

    // Sky signals: two satellites per antenna, the first of them wrapping at a chosen sample.
    task automatic make_sky(int a, tb_satellite first, tb_satellite second, longint wrap_sample,
                            bit [31:0] rate, int noise);
      antennas[a] = new(tb_antenna::SKY, noise);
      antennas[a].add_sky(first, 2, phase_for_wrap(wrap_sample, rate, rng() % rate), rate, rng(),
                          gains[GAIN_CARRIER_BASE] + rng_signed(1 << 18), first.overlay_length - 3,
                          2040, 0);
      antennas[a].add_sky(second, 1, longint'(rng()) * 2046, NOMINAL_RATE + rng_signed(4000), rng(),
                          gains[GAIN_CARRIER_BASE] + rng_signed(1 << 18), 0, 2044, 1);
    endtask

    // Registers and state memory of the channels that a smaller build leaves out

    // The _HI registers read 0 and ignore writes without an error bit, and the state
    // addresses of the missing channels are plain memory.
    task automatic check_absent_channels(string what);
      bit [15:0] high [4] = '{ADDR_ENABLE_HI, ADDR_PARK_HI, ADDR_ACTIVE_HI, ADDR_REFUSED_HI};
      int slots [3] = '{CHANNELS, CHANNELS + 21, STATE_SLOTS - 1};
      bit [31:0] written [3][16];
      bit [31:0] active;
      bit [31:0] refused;

      if (CHANNELS > 32) begin
        note($sformatf("%0d channels, the _HI registers are in use", CHANNELS));
        return;
      end
      expect_read(ADDR_ERROR, 0, {what, ": ERROR before the _HI writes"});
      reg_read(ADDR_ACTIVE_LO, active);
      reg_read(ADDR_REFUSED_LO, refused);

      // write ones to every _HI register
      foreach (high[i]) begin
        reg_write(high[i], 32'hFFFF_FFFF);
        expect_read(high[i], 0, $sformatf("%s: _HI register after a write", what));
      end
      expect_read(ADDR_ERROR, 0, {what, ": ERROR after the _HI writes"});
      expect_read(ADDR_ACTIVE_LO, active, {what, ": ACTIVE_LO after the _HI writes"});
      expect_read(ADDR_REFUSED_LO, refused, {what, ": REFUSED_LO after the _HI writes"});

      // fill and read back the state words of missing channels
      foreach (slots[j])
        for (int i = 0; i < 16; i++) begin
          written[j][i] = rng();
          reg_write(state_addr(slots[j], i / 2, i % 2), written[j][i]);
        end
      foreach (slots[j])
        for (int i = 0; i < 16; i++)
          expect_read(state_addr(slots[j], i / 2, i % 2), written[j][i],
                      $sformatf("%s: state of missing channel %0d", what, slots[j]));
      expect_read(ADDR_ERROR, 0, {what, ": ERROR after the missing channels' state writes"});
      note($sformatf("%s: _HI registers read 0, channels %0d to %0d are plain memory", what,
                     CHANNELS, STATE_SLOTS - 1));
    endtask

    // workload: every channel at the nominal sample rate, throughput figures
    task automatic run_workload();
      bit [31:0] busy_start [2];
      bit [31:0] busy_end [2];
      longint start_cycle [2];
      longint end_cycle [2];
      bit [31:0] value;
      bit [31:0] dropped = 0;
      real busy_pct = 0;
      int good;
      bit [2:0] status;

      power_up();
      expect_read(ADDR_ID, ID_VALUE, "ID");
      write_gains(NOMINAL_RATE);
      load_satellite(make_satellite(6, 25));
      load_satellite(make_satellite(9, 100));
      make_sky(0, satellites[6], satellites[9], 4805, NOMINAL_RATE + 900, 2);
      make_sky(1, satellites[9], satellites[6], 6732, NOMINAL_RATE - 700, 2);

      // channel states, with the first boundaries spread over the run and every wrap lane used
      for (int ch = 0; ch < CHANNELS; ch++) begin
        int a = engine_of(ch);
        int sat = (ch / 2) % 2 == 0 ? 6 : 9;
        int length = ch % 8 == 5 ? 3 : ch % 8 == 6 ? 50 : 1;
        int spread = lines(40 + (ch % CHANNELS_PER_ENGINE) * 23 * (32 / CHANNELS_PER_ENGINE));
        tb_channel chan = new_channel(ch, sat, NOMINAL_RATE + rng_signed(3000), rng_range(0, 3));
        chan.boundary_at_first_wrap(length);
        chan.place_wrap(chan.block + 32'(spread) + rng_range(0, 10), ch % LANES + 1,
                        ch % 5 == 0 ? 0 : rng());
        case (ch % 8)
          0: chan.ovl = satellites[sat].overlay_length - 1;
          1: begin
            chan.sym = 2047;
            chan.sper = 4;
          end
          2: begin
            chan.rate = 32'h3FF0_0000 - 32'(rng_range(0, 1 << 16));
            chan.chip = 0;
            chan.frac = 32'(rng_range(0, 3)) * (chan.rate >> 2);
            chan.ovl = 0;
            chan.sym = 0;
            chan.sper = 0;
          end
          3: begin
            chan.k = 16'hFFFF;
            chan.tag = chan.k + 16'h8000;
            chan.sfrom = chan.k + 16'h4000;
          end
          7: begin
            chan.ovl = sat == 9 ? 63 : 24;
            chan.sym = ch % 16 == 7 ? 63 : 1983;
            chan.sper = 4;
          end
          default: ;
        endcase
        if (ch % CHANNELS_PER_ENGINE == 4) begin
          antennas[a].align(chan, 0, LANES * longint'(chan.block));
          chan.boundary_at_first_wrap(1);
        end
        write_channel(chan);
      end
      note("setup written");

      // Start blocks are not written yet, so every channel waits for its samples.
      enable_channels(all_channels(), '0, 100);
      set_beats(BEATS_NOMINAL);
      wait_cycles(4000);

      // measured window
      expect_read(ADDR_DROPPED0, 0, "DROPPED0 before the window");
      reg_read(ADDR_BUSY0, busy_start[0]);
      start_cycle[0] = cycle;
      reg_read(ADDR_BUSY1, busy_start[1]);
      start_cycle[1] = cycle;
      $display("FIGURE window_start_ns %0d", longint'($realtime));
      while (cycle < start_cycle[0] + 40000) begin
        wait_cycles(5000);
        note($sformatf("%0d dumps, blocks %0d and %0d", dumps_total, wcount(0), wcount(1)));
        if (cycle < start_cycle[0] + 30000) begin
          read_status(status);
          if (status[1:0] != 2'b00) fail($sformatf("STATUS %b with both engines tracking", status));
        end
      end
      reg_read(ADDR_BUSY0, busy_end[0]);
      end_cycle[0] = cycle;
      reg_read(ADDR_BUSY1, busy_end[1]);
      end_cycle[1] = cycle;
      $display("FIGURE window_end_ns %0d", longint'($realtime));
      for (int e = 0; e < 2; e++)
        busy_pct += 50.0 * real'(busy_end[e] - busy_start[e]) / real'(end_cycle[e] - start_cycle[e]);
      reg_read(ADDR_DROPPED0, value);
      dropped += value;
      reg_read(ADDR_DROPPED1, value);
      dropped += value;
      if (dropped != 0) fail($sformatf("%0d blocks dropped", dropped));
      if (busy_pct < 60.0 || busy_pct > 72.0) fail($sformatf("busy %0.2f %% is outside 60 to 72", busy_pct));

      finish_traffic(8);
      expect_counters_clear("workload");
      good = count_good_channels(all_channels(), 1);
      $display("FIGURE channels %0d", good);
      $display("FIGURE dropped_blocks %0d", dropped);
      $display("FIGURE busy_pct %0.2f", busy_pct);
      $display("FIGURE cycles %0d", end_cycle[0] - start_cycle[0]);
      if (good != CHANNELS) fail($sformatf("%0d of %0d channels matched", good, CHANNELS));
    endtask

    // idle: no channel enabled, samples streaming, the port reading; registers and memories
    task automatic run_idle();
      bit [31:0] value;
      bit [2:0] status;
      bit [63:0] word;
      longint idle_end;
      int reads = 0;
      tb_channel chan;

      power_up();
      no_dumps_expected = 1;

      // reset values
      expect_read(ADDR_ID, ID_VALUE, "ID");
      expect_read(ADDR_STATUS, 7, "STATUS after reset");
      for (bit [15:0] addr = ADDR_ENABLE_LO; addr <= ADDR_BUSY1; addr++)
        expect_read(addr, 0, "register after reset");
      for (int s = 0; s < 16; s++) expect_read(ADDR_OVL_LEN + 16'(s), 0, "OVL_LEN after reset");

      // read-write registers
      for (int i = 0; i < 9; i++) begin
        value = rng();
        reg_write(ADDR_K1 + 16'(i), value);
        expect_read(ADDR_K1 + 16'(i), value, "gain read-back");
      end
      for (int s = 0; s < 16; s++) begin
        value = rng();
        reg_write(ADDR_OVL_LEN + 16'(s), value);
        expect_read(ADDR_OVL_LEN + 16'(s), {21'd0, value[10:0]}, "OVL_LEN read-back");
      end
      write_gains(NOMINAL_RATE);

      // unmapped and read-only addresses
      expect_read(16'h3000, 0, "unmapped read");
      expect_read(ADDR_ERROR, 2, "ERROR after an unmapped read");
      reg_write(ADDR_ERROR, 2);
      expect_read(ADDR_ERROR, 0, "ERROR after clearing");
      reg_write(ADDR_ID, 32'h1234_5678);
      expect_read(ADDR_ERROR, 2, "ERROR after writing ID");
      expect_read(ADDR_ID, ID_VALUE, "ID after a write");
      reg_write(16'h2030, 1);
      reg_write(ADDR_ERROR, 3);
      expect_read(ADDR_ERROR, 0, "ERROR after clearing");
      reg_write(ADDR_WCOUNT0, 5);
      expect_read(ADDR_WCOUNT0, 0, "WCOUNT0 after a write");
      reg_write(ADDR_ERROR, 2);

      // memories and a parked channel's state
      load_satellite(make_satellite(9, 1500));
      chan = new_channel(17, 9, NOMINAL_RATE, 0);
      write_channel(chan, 1);
      for (int w = 0; w < 8; w++) begin
        read_pair(state_addr(17, w, 0), word);
        if (word !== chan.word(w)) fail($sformatf("state word %0d reads %h, written %h", w, word, chan.word(w)));
      end
      for (int addr = 0; addr < 4096; addr += 37)
        if (memory_written[addr]) expect_read(16'(addr), memory_image[addr], "memory read-back");
      check_absent_channels("idle");

      // the idle window
      antennas[0] = new(tb_antenna::RANDOM, 0);
      antennas[1] = new(tb_antenna::RANDOM, 0);
      set_beats(BEATS_NOMINAL);
      wait_cycles(2000);
      $display("FIGURE idle_start_ns %0d", longint'($realtime));
      idle_end = cycle + 25000;
      while (cycle < idle_end) begin
        wait_cycles(rng_range(300, 700));
        read_status(status);
        if (status != 3'b111) fail($sformatf("STATUS %b while idle", status));
        for (int a = 0; a < 2; a++) begin
          reg_read(a == 0 ? ADDR_WCOUNT0 : ADDR_WCOUNT1, value);
          if ($signed(wcount(a) - value) < 0 || $signed(wcount(a) - value) > lines(2))
            fail($sformatf("WCOUNT%0d reads %0d, %0d blocks were sent", a, value, wcount(a)));
          if (value % BLOCKS_PER_LINE != 0)
            fail($sformatf("WCOUNT%0d reads %0d, not a whole number of lines", a, value));
        end
        begin
          int addr = rng_range(0, 4095);
          if (memory_written[addr]) expect_read(16'(addr), memory_image[addr], "memory read-back");
        end
        reads += 4;
      end
      $display("FIGURE idle_end_ns %0d", longint'($realtime));
      note($sformatf("%0d reads in the idle window, no dump", reads));

      set_beats(BEATS_OFF);
      wait_cycles(100);
      expect_read(ADDR_WCOUNT0, wcount(0), "WCOUNT0 with the samples stopped");
      expect_read(ADDR_WCOUNT1, wcount(1), "WCOUNT1 with the samples stopped");
      expect_read(ADDR_BUSY0, 0, "BUSY0 while idle");
      expect_read(ADDR_BUSY1, 0, "BUSY1 while idle");
      expect_read(ADDR_ACTIVE_LO, 0, "ACTIVE_LO while idle");
      expect_read(ADDR_ACTIVE_HI, 0, "ACTIVE_HI while idle");
      expect_counters_clear("idle");
    endtask

    // Both REFUSED registers against the refusals expected of the channels
    task automatic expect_refused(bit [63:0] expected, string what);
      expect_read(ADDR_REFUSED_LO, expected[31:0], {what, ": REFUSED_LO"});
      expect_read(ADDR_REFUSED_HI, expected[63:32], {what, ": REFUSED_HI"});
    endtask

    task automatic clear_refused(int ch);
      reg_write(ch < 32 ? ADDR_REFUSED_LO : ADDR_REFUSED_HI, 32'h1 << (ch % 32));
    endtask

    // turns: every channel at the oldest legal start, boundaries early in their turns, three
    // integrations each with loop updates, one start beyond the limit on each engine, and the
    // turns after an overload
    task automatic run_turns();
      bit [31:0] pause_block = 32'(lines(448));
      bit [31:0] start = pause_block - START_BACKLOG_MAX;
      int last [2] = '{CHANNELS_PER_ENGINE - 1, CHANNELS - 1};
      bit [63:0] late = (64'h1 << last[0]) | (64'h1 << last[1]);
      tb_channel chan;

      power_up();
      write_gains(BLOCK_ALIGNED_RATE, 32'h100);
      load_satellite(make_satellite(12, 20));
      load_satellite(make_satellite(3, 70));
      make_sky(0, satellites[12], satellites[3], LANES * (longint'(start) + 1) + 7, BLOCK_ALIGNED_RATE, 2);
      make_sky(1, satellites[3], satellites[12], LANES * (longint'(start) + 3), BLOCK_ALIGNED_RATE, 2);
      for (int a = 0; a < 2; a++) beat_limit[a] = BEATS_PER_BLOCK * longint'(pause_block);
      set_beats(BEATS_NOMINAL);

      // A period is one buffer span, four full turns, so later boundaries stay early in their turn.
      for (int ch = 0; ch < CHANNELS; ch++) begin
        int a = engine_of(ch);
        chan = new_channel(ch, (ch / 4) % 2 == 0 ? 12 : 3, BLOCK_ALIGNED_RATE, start);
        chan.boundary_at_first_wrap(1);
        chan.place_wrap(start + 32'(ch % 3), ch % LANES + 1, ch % 7 == 0 ? 0 : rng());
        if (ch % CHANNELS_PER_ENGINE == 10) antennas[a].align(chan, 0, LANES * longint'(start));
        if (late[ch]) chan.block = start - 1;
        write_channel(chan);
      end
      note("setup written");
      while (beats[0] < beat_limit[0] || beats[1] < beat_limit[1]) wait_cycles(100);
      expect_read(ADDR_WCOUNT0, pause_block, "WCOUNT0 at the pause");
      expect_read(ADDR_WCOUNT1, pause_block, "WCOUNT1 at the pause");

      // one block beyond the oldest legal start is refused, on either engine
      enable_channels(late, late, 200);
      expect_read(ADDR_ACTIVE_LO, 0, "ACTIVE_LO after a refusal");
      check_absent_channels("after a refusal");
      clear_refused(last[0]);
      expect_refused(late & ~(64'h1 << last[0]), "after clearing engine 0's refusal");
      clear_refused(last[1]);
      expect_refused(0, "after clearing both refusals");
      foreach (last[e]) begin
        reg_write(state_addr(last[e], 3, 0), start);
        channels[last[e]].block = start;
      end

      // the oldest legal start is accepted, every channel at once
      enable_channels(all_channels(), '0, 1200);
      for (int a = 0; a < 2; a++) beat_limit[a] = -1;
      note($sformatf("%0d channels started %0d blocks behind", CHANNELS, START_BACKLOG_MAX));
      check_absent_channels("all channels running");
      write_code_during_reads(12, 3, 80000);
      for (int ch = 0; ch < CHANNELS; ch++) wait_dumps(ch, 3, 80000, "three integrations");
      expect_read(ADDR_DROPPED0, 0, "DROPPED0 after the start");
      expect_read(ADDR_DROPPED1, 0, "DROPPED1 after the start");
      finish_traffic(8);
      expect_read(ADDR_LOST0, 0, "LOST0");
      expect_read(ADDR_LOST1, 0, "LOST1");
      void'(count_good_channels(all_channels(), 3));
      check_overloads();
    endtask

    // The port writes a code memory word while the engines read it. The writes change only the
    // upper half of overlay word 0 of a satellite whose overlay is at most 32 bits long, which no
    // replica uses, so the dumps stay bit-exact whether an engine gets the old word or the new one.
    // Each write lands in another core cycle of its port cycle. The writes go on until every
    // channel has given its dumps.
    task automatic write_code_during_reads(int sat, int dumps_wanted, longint limit);
      bit [15:0] addr = memory_addr(MEM_OVERLAY, sat, 0, 1);
      longint start = cycle;
      int writes = 0;
      bit waiting;

      if (satellites[sat].overlay_length > 32)
        $fatal(1, "satellite %0d: an overlay of %0d bits uses the upper half of word 0", sat,
               satellites[sat].overlay_length);
      meetings_code_write = 0;
      do begin
        reg_write(addr, rng());
        port_delay(writes % 5);
        writes++;
        waiting = 0;
        for (int ch = 0; ch < CHANNELS; ch++) if (dumps[ch] < dumps_wanted) waiting = 1;
      end while (waiting && cycle - start < limit);
      expect_read(addr, memory_image[addr], "overlay word written during the reads");
      expect_read(addr - 1, memory_image[addr - 1], "lower half of the overlay word");
      note($sformatf("%0d writes of overlay word 0 of satellite %0d while the engines ran", writes, sat));
      report_meetings("code word read and port write", meetings_code_write);
    endtask

    // Wait until the engine's busy count stops, which it does once no channel has the backlog
    // for a turn.
    task automatic wait_engine_quiet(int engine, string what);
      bit [15:0] addr = engine == 0 ? ADDR_BUSY0 : ADDR_BUSY1;
      bit [31:0] first_count;
      bit [31:0] second_count;
      int tries = 0;
      do begin
        reg_read(addr, first_count);
        wait_cycles(300);
        reg_read(addr, second_count);
        tries++;
      end while (first_count != second_count && tries < 50);
      if (first_count != second_count)
        fail($sformatf("%s: engine %0d still correlates blocks %0d cycles on", what, engine,
                       tries * 300));
    endtask

    // single: one channel alone, then one channel catching up among others, then every channel
    // of engine 1 restarted with the last one far ahead of the samples, then gains and loop words
    // written around the loop updates of one channel
    task automatic run_single();
      int catch_up = CHANNELS_PER_ENGINE + 7;
      int far_channel = CHANNELS - 1;
      bit [63:0] others = channel_mask(CHANNELS_PER_ENGINE, CHANNELS_PER_ENGINE - 1);
      tb_channel chan;
      bit [2:0] status;
      bit [31:0] base;
      bit [31:0] ahead;
      bit [31:0] latest_wrap;
      int earlier [CHANNELS];
      int served;

      power_up();
      write_gains(BLOCK_ALIGNED_RATE);
      load_satellite(make_satellite(10, 30));
      load_satellite(make_satellite(5, 7));
      make_sky(0, satellites[10], satellites[5], LANES * lines(41), BLOCK_ALIGNED_RATE + 2000, 2);
      make_sky(1, satellites[5], satellites[10], 14403, BLOCK_ALIGNED_RATE - 3000, 2);
      beat_mode[1] = BEATS_NOMINAL;

      // channel 5 alone, its first boundary on the next block's first sample
      chan = new_channel(5, 10, BLOCK_ALIGNED_RATE, 0);
      antennas[0].align(chan, 0, 0);
      chan.boundary_at_first_wrap(1);
      write_channel(chan);
      enable_channels(64'h1 << 5, '0, 100);
      beat_mode[0] = BEATS_EVERY;
      beat_interval[0] = lines(1);
      wait_cycles(1000);
      read_status(status);
      if (status != 3'b110 && status != 3'b010)
        fail($sformatf("STATUS %b with one channel on engine 0", status));
      wait_dumps(5, 4, lines(40000), "single channel");
      note("single channel gave four dumps");

      // engine 1: every channel but the last just ahead of the samples, one of them far behind
      // Each start is taken from the write counter at its own write, as the writes take a while.
      while (wcount(1) < lines(400)) wait_cycles(500);
      for (int ch = CHANNELS_PER_ENGINE; ch < far_channel; ch++) begin
        int offset = (ch - CHANNELS_PER_ENGINE) * 360 / CHANNELS_PER_ENGINE;
        if (ch == catch_up) continue;
        base = wcount(1);
        chan = new_channel(ch, ch % 2 == 0 ? 10 : 5, BLOCK_ALIGNED_RATE, base + lines(4));
        chan.boundary_at_first_wrap(1);
        chan.place_wrap(base + lines(4 + 30 + offset), rng_range(1, LANES), rng());
        write_channel(chan, 1);
      end
      base = wcount(1);
      chan = new_channel(catch_up, 5, BLOCK_ALIGNED_RATE, base - lines(370));
      chan.boundary_at_first_wrap(1);
      chan.place_wrap(base - lines(370 - 150), LANES / 2 + 1, rng());
      write_channel(chan, 1);
      enable_channels(others, '0, 200);
      note($sformatf("catch-up channel started among %0d others", CHANNELS_PER_ENGINE - 2));
      read_status(status);
      if (status[1:0] != 2'b00) fail($sformatf("STATUS %b with both engines tracking", status));
      wait_dumps(catch_up, 2, 40000, "catch-up channel");
      for (int ch = CHANNELS_PER_ENGINE; ch < far_channel; ch++)
        wait_dumps(ch, 1, 20000, "engine 1");

      // engine 1: pause the samples at a line, drain the backlogs and park every channel
      beat_limit[1] = (beats[1] + 3) / 4 * 4;
      while (beats[1] < beat_limit[1]) wait_cycles(10);
      wait_engine_quiet(1, "paused samples");
      park_channels(others, 1);
      base = wcount(1);
      note($sformatf("engine 1 parked with the samples paused at block %0d", base));

      // restart them all in one enable, the last channel far ahead of the samples
      // The write counter stands until the enable is done, so no channel has the backlog for a
      // turn before all of them have started.
      ahead = base + lines(900);
      latest_wrap = base;
      for (int ch = CHANNELS_PER_ENGINE; ch < far_channel; ch++) begin
        int offset = (ch - CHANNELS_PER_ENGINE) * 300 / CHANNELS_PER_ENGINE;
        bit [31:0] wrap = base + lines(4 + 30 + offset);
        chan = new_channel(ch, ch % 2 == 0 ? 10 : 5, BLOCK_ALIGNED_RATE, base + lines(4));
        chan.boundary_at_first_wrap(1);
        chan.place_wrap(wrap, rng_range(1, LANES), rng());
        write_channel(chan);
        if (wrap > latest_wrap) latest_wrap = wrap;
      end
      chan = new_channel(far_channel, 10, BLOCK_ALIGNED_RATE, ahead);
      chan.boundary_at_first_wrap(1);
      chan.place_wrap(ahead + lines(40), rng_range(1, LANES), rng());
      write_channel(chan);
      for (int ch = 0; ch < CHANNELS; ch++) earlier[ch] = dumps[ch];
      enable_channels(others | (64'h1 << far_channel), '0, 200);
      beat_limit[1] = -1;
      note($sformatf("channel %0d started at block %0d, %0d blocks ahead of the samples",
                     far_channel, ahead, ahead - base));

      // A waiting start must not hold up the turns of the others. With no dropped block, each
      // first boundary is correlated before its backlog passes the buffer span of 1,024 blocks.
      // The boundaries lie a further 64 blocks before the far start block, time for the dumps.
      if (latest_wrap + 32'(lines(512)) + 32'(TURN_BACKLOG) >= ahead)
        fail($sformatf("first boundaries up to block %0d leave no time before block %0d",
                       latest_wrap, ahead));
      while ($signed(wcount(1) - ahead) < 0) wait_cycles(100);
      served = 0;
      for (int ch = CHANNELS_PER_ENGINE; ch < far_channel; ch++)
        if (dumps[ch] == earlier[ch])
          fail($sformatf("channel %0d gave no dump while channel %0d waited for block %0d", ch,
                         far_channel, ahead));
        else served++;
      note($sformatf("%0d of %0d channels gave a dump before block %0d was written", served,
                     CHANNELS_PER_ENGINE - 1, ahead));
      wait_dumps(far_channel, 1, 20000, "channel started ahead");
      expect_read(ADDR_DROPPED1, 0, "DROPPED1 after a start ahead of the samples");
      finish_traffic(16);
      expect_counters_clear("single");
      void'(count_good_channels(others | (64'h1 << far_channel) | (64'h1 << 5), 1));
      check_loop_updates();
    endtask

    // staged: aiding and integration length staged through word 7 at random port timing
    task automatic run_staged();
      // Engine 1 runs one channel alone, so that its staged length reaches a channel that follows
      // itself.
      int chosen [4] = '{0, 1, CHANNELS_PER_ENGINE, 2};
      bit [63:0] mask = 64'h7 | (64'h1 << CHANNELS_PER_ENGINE);
      int staged [4];
      bit [15:0] awaited [4];
      bit waiting [4];
      bit [31:0] value;
      longint limit;
      int done;

      power_up();
      port_gap_max = 12;
      write_gains(BLOCK_ALIGNED_RATE, 32'h400);
      load_satellite(make_satellite(14, 140));
      load_satellite(make_satellite(1, 11));
      make_sky(0, satellites[14], satellites[1], 484, BLOCK_ALIGNED_RATE, 2);
      make_sky(1, satellites[1], satellites[14], 811, BLOCK_ALIGNED_RATE, 2);
      foreach (chosen[i]) begin
        tb_channel chan = new_channel(chosen[i], i % 2 == 0 ? 14 : 1, BLOCK_ALIGNED_RATE, 0);
        chan.boundary_at_first_wrap(1);
        chan.place_wrap(32'(lines(rng_range(20, 60))), rng_range(1, LANES), rng());
        if (i == 0) antennas[0].align(chan, 0, 0);
        if (i == 2) antennas[1].align(chan, 0, 0);
        chan.sfrom = chan.k + 16'h4000;
        write_channel(chan);
        staged[i] = 0;
        waiting[i] = 0;
      end
      enable_channels(mask, '0, 100);
      set_beats(BEATS_EVERY, lines(1));

      // Stage four integrations past the last dump seen, so that both halves are written at
      // least two integrations before the loop update that first uses them.
      limit = cycle + lines(120000);
      do begin
        int i = rng_range(0, 3);
        int ch = chosen[i];
        done = 0;
        if (waiting[i] && dumps[ch] > 0 && $signed(16'(last_sequence[ch] - awaited[i])) >= 0) begin
          waiting[i] = 0;
          staged[i]++;
          note($sformatf("channel %0d: staging %0d took effect at integration %0d", ch, staged[i],
                         awaited[i]));
        end else if (!waiting[i] && dumps[ch] > 0) begin
          int replace = rng_range(0, 3) == 0;
          for (int r = 0; r <= replace; r++) begin
            tb_channel chan = channels[ch];
            chan.said = model.state_word(ch, 5)[63:32] + rng_signed(1 << 15);
            chan.sfrom = last_sequence[ch] + 16'(4 + r);
            chan.slen = rng_range(1, 3);
            reg_write(state_addr(ch, 7, 0), chan.said);
            repeat (rng_range(0, 2)) reg_read(ADDR_STATUS, value);
            reg_write(state_addr(ch, 7, 1), chan.word(7)[63:32]);
            awaited[i] = chan.sfrom;
          end
          waiting[i] = 1;
        end
        case (rng_range(0, 2))
          0: reg_read(ADDR_WCOUNT0, value);
          1: expect_read(state_addr(ch, 7, 1), channels[ch].word(7)[63:32], "word 7 read-back");
          default: wait_cycles(rng_range(10, 400));
        endcase
        foreach (staged[j]) if (staged[j] >= 2) done++;
      end while (done < 4 && cycle < limit);
      if (done < 4) fail($sformatf("only %0d channels saw two stagings take effect", done));
      check_word7_during_loop();
      finish_traffic(4);
      expect_counters_clear("staged");
      void'(count_good_channels(mask, 6));
    endtask

    // backpressure: dump_tready low for 300 us in mid-workload, then random, then high
    task automatic run_backpressure();
      bit [63:0] mask = channel_mask(0, 8) | channel_mask(CHANNELS_PER_ENGINE, 8);
      bit [31:0] lost [2];
      int earlier [CHANNELS];
      int first;
      int flagged = 0;

      power_up();
      write_gains(BLOCK_ALIGNED_RATE);
      load_satellite(make_satellite(7, 60));
      load_satellite(make_satellite(8, 9));
      make_sky(0, satellites[7], satellites[8], 1601, BLOCK_ALIGNED_RATE, 2);
      make_sky(1, satellites[8], satellites[7], 3208, BLOCK_ALIGNED_RATE, 2);

      // boundaries spread over a period; channels 6 and 7 of each engine end in one block
      for (int ch = 0; ch < CHANNELS; ch++)
        if (mask[ch]) begin
          int slot = ch % CHANNELS_PER_ENGINE < 7 ? ch % CHANNELS_PER_ENGINE : 6;
          tb_channel chan = new_channel(ch, ch % 2 == 0 ? 7 : 8, BLOCK_ALIGNED_RATE, 0);
          chan.boundary_at_first_wrap(1);
          chan.place_wrap(32'(lines(40 + 64 * slot)), rng_range(1, LANES), rng());
          write_channel(chan);
        end
      enable_channels(mask, '0, 100);
      set_beats(BEATS_NOMINAL);

      // consecutive turns with boundaries, dump_tready high: no loss
      wait_dumps(7, 1, 30000, "paired boundary");
      wait_dumps(CHANNELS_PER_ENGINE + 7, 1, 30000, "paired boundary");
      wait_cycles(200);
      if (dumps[6] < 1 || dumps[CHANNELS_PER_ENGINE + 6] < 1) fail("a dump of a paired boundary was lost");
      expect_read(ADDR_LOST0, 0, "LOST0 after paired boundaries");
      expect_read(ADDR_LOST1, 0, "LOST1 after paired boundaries");

      note("dump_tready low for 300 us");
      ready_mode = READY_LOW;
      wait_cycles(longint'(300000.0 / period_ns));
      // Both dump buffers hold a dump now, and the streamer takes the two in turn.
      first = dumps_total;
      ready_mode = READY_HIGH;
      wait (dumps_total >= first + 2);
      if (dump_engines[first + 1] == dump_engines[first])
        fail($sformatf("dumps 0 and 1 after the stall both came from engine %0d", dump_engines[first]));
      note("dump_tready random");
      ready_mode = READY_RANDOM;
      ready_percent = 30;
      wait_cycles(12000);
      note("dump_tready high");
      ready_mode = READY_HIGH;
      foreach (earlier[ch]) earlier[ch] = dumps[ch];
      for (int ch = 0; ch < CHANNELS; ch++)
        if (mask[ch]) wait_dumps(ch, earlier[ch] + 1, 40000, "recovery");
      finish_traffic(16);
      reg_read(ADDR_LOST0, lost[0]);
      reg_read(ADDR_LOST1, lost[1]);
      for (int e = 0; e < 2; e++)
        if (lost[e] != 32'(lost_dumps[e]))
          fail($sformatf("LOST%0d is %0d, the number gaps show %0d", e, lost[e], lost_dumps[e]));
      if (lost_dumps[0] == 0 || lost_dumps[1] == 0)
        fail($sformatf("no dump was lost (%0d, %0d)", lost_dumps[0], lost_dumps[1]));
      expect_read(ADDR_DROPPED0, 0, "DROPPED0");
      expect_read(ADDR_DROPPED1, 0, "DROPPED1");
      note($sformatf("lost dumps %0d and %0d", lost[0], lost[1]));
      void'(count_good_channels(mask, 2));
      park_channels(mask, 0);
      check_last_beat_at_wait_end(6, 7, 8, 16, 48);
    endtask

    // Close pairs of boundaries

    // Write a fresh channel that starts at block start and has its first boundary in wrap_block.
    task automatic write_fresh_channel(int ch, int sat, bit [31:0] start, bit [31:0] wrap_block);
      tb_channel chan = new_channel(ch, sat, BLOCK_ALIGNED_RATE, start);
      chan.boundary_at_first_wrap(1);
      chan.place_wrap(wrap_block, rng_range(1, LANES), rng());
      write_channel(chan, 1);
    endtask

    // Channels first and first + 1 of each engine
    function automatic bit [63:0] pair_channels(int first);
      return (64'h3 << first) | (64'h3 << (CHANNELS_PER_ENGINE + first));
    endfunction

    // Start a close pair of boundaries on each engine, with the samples stopped. The first channel
    // runs one full turn that ends on its boundary block. The second starts on a boundary in that
    // same block, which is older than the first channel's next block, so it takes the next turn
    // and its boundary block comes right behind.
    task automatic start_close_pairs(int first, int sat_first, int sat_second);
      bit [63:0] mask = pair_channels(first);
      for (int e = 0; e < 2; e++) begin
        int ch = e * CHANNELS_PER_ENGINE + first;
        bit [31:0] start = wcount(e) - 32'(PAIR_BACKLOG);
        bit [31:0] boundary = start + 32'(TURN_BLOCKS - 1);
        write_fresh_channel(ch, sat_first, start, boundary);
        write_fresh_channel(ch + 1, sat_second, boundary, boundary);
      end
      for (int ch = 0; ch < CHANNELS; ch++)
        if (mask[ch]) begin
          model.enable(ch);
          tracked[ch] = 1;
        end
      reg_write(ADDR_ENABLE_LO, mask[31:0]);
    endtask

    task automatic wait_dump_valid();
      longint start = cycle;
      while (dump_tvalid !== 1'b1 && cycle - start < 5000) @(negedge clk);
      if (dump_tvalid !== 1'b1) fail("no dump from the close pairs");
    endtask

    // A park of the second channel of each pair, while its boundary waits for the dump buffer, must
    // leave no wait count behind. The park's delay behind the first dump is swept over the waits.
    // After each park a fresh close pair with dump_tready high must give all four dumps, with LOST
    // at 0.
    task automatic check_park_during_dump_wait(int first);
      bit [63:0] pairs = pair_channels(first);
      bit [63:0] seconds = (64'h1 << (first + 1)) | (64'h1 << (CHANNELS_PER_ENGINE + first + 1));
      int earlier [CHANNELS];
      int trials = 0;

      note("close pairs with a park swept over the second boundary's wait");
      meetings_park_wait = 0;
      meetings_queued_pair = 0;
      park_wait_first = -1;
      park_wait_last = -1;
      for (int delay = 0; delay <= 42; delay += 3) begin
        // park the second channels behind the first dump
        ready_mode = READY_LOW;
        start_close_pairs(first, sat_even, sat_odd);
        wait_dump_valid();
        fork
          begin
            wait_cycles(PARK_READY_DELAY);
            ready_mode = READY_HIGH;
          end
          begin
            port_delay(delay);
            request_park(seconds);
          end
        join
        park_channels(seconds, 1, 1);
        park_channels(pairs & ~seconds, 0);

        // a fresh close pair on each engine gives every dump
        foreach (earlier[ch]) earlier[ch] = dumps[ch];
        start_close_pairs(first, sat_even, sat_odd);
        for (int ch = 0; ch < CHANNELS; ch++)
          if (pairs[ch]) wait_dumps(ch, earlier[ch] + 1, 4000, "close pair after a park");
        expect_read(ADDR_LOST0, 0, $sformatf("LOST0 after a park at delay %0d", delay));
        expect_read(ADDR_LOST1, 0, $sformatf("LOST1 after a park at delay %0d", delay));

        // check the loop updates of both pairs, which met in the loop input queues
        wait_cycles(LOOP_SETTLE);
        for (int ch = 0; ch < CHANNELS; ch++) if (pairs[ch]) check_loop_words(ch);
        park_channels(pairs, 0);
        trials++;
      end
      if (lost_dumps[0] != 0 || lost_dumps[1] != 0)
        fail($sformatf("sequence gaps of %0d and %0d dumps after parks during a wait", lost_dumps[0],
                       lost_dumps[1]));
      if (PROBES)
        note($sformatf("%0d parks behind a close pair, parks landed at wait cycles %0d to %0d", trials,
                       park_wait_first, park_wait_last));
      report_meetings("park during a wait for the dump buffer", meetings_park_wait);
      report_meetings("two loop inputs of one engine queued", meetings_queued_pair);
    endtask

    // A channel parked while its first block waits for the dump buffer issues one empty block
    // before it leaves the engine, and that block saves the accumulators of the channel before
    // it. On each engine, with the samples stopped, a first channel catches up in one turn
    // with its boundary near the end, and a second follows with a boundary in its first block,
    // which waits behind the first dump and is parked during the wait. A third channel, short of a
    // turn's backlog, starts once the samples run again, and the first channel's next dump shows
    // whether its partial integration was kept.
    task automatic check_park_before_first_block(int first);
      bit [63:0] firsts = (64'h1 << first) | (64'h1 << (CHANNELS_PER_ENGINE + first));
      bit [63:0] seconds = firsts << 1;
      bit [63:0] thirds = firsts << 2;
      int earlier [CHANNELS];

      note("second channels parked before their first block, behind an unsaved turn");
      meetings_release_save = 0;
      for (int trial = 0; trial < 8; trial++) begin
        // write three channels on each engine and start the first two
        for (int e = 0; e < 2; e++) begin
          int ch = e * CHANNELS_PER_ENGINE + first;
          bit [31:0] now = wcount(e);
          write_fresh_channel(ch, sat_even, now - 32'(lines(100)), now - 32'(lines(4)));
          write_fresh_channel(ch + 1, sat_odd, now - 32'(lines(50)), now - 32'(lines(50)));
          write_fresh_channel(ch + 2, sat_even, now - 32'(TURN_BACKLOG / 2), now + 32'(lines(300)));
        end
        foreach (earlier[ch]) earlier[ch] = dumps[ch];
        ready_mode = READY_LOW;
        enable_channels(firsts | seconds | thirds, '0, 0);

        // park the second channels while their boundaries wait
        wait_dump_valid();
        fork
          begin
            wait_cycles(PARK_READY_DELAY);
            ready_mode = READY_HIGH;
          end
          begin
            port_delay(2 * trial);
            request_park(seconds);
          end
        join
        park_channels(seconds, 1, 1);

        // Run on to the first channels' next boundaries. Antenna 1 resumes a cycle later in each
        // trial, so that the engines ask for their third channels' state in another order.
        beat_interval = '{1, 1};
        beat_mode[0] = BEATS_EVERY;
        wait_cycles(trial);
        beat_mode[1] = BEATS_EVERY;
        for (int ch = 0; ch < CHANNELS; ch++)
          if (firsts[ch])
            wait_dumps(ch, earlier[ch] + 2, lines(3000),
                       "next boundary after a park before a first block");
        set_beats(BEATS_OFF);
        park_channels(firsts | thirds, 0);
      end
      report_meetings("engine left with no channel and a save pending", meetings_release_save);
    endtask

    // A park that lands in a wait must leave no count behind for the engine's next boundary, also
    // when no block issues in between. On each engine a first channel ends its turn and its backlog
    // on a boundary whose dump stays held with dump_tready low. A second channel waits behind it on
    // a boundary in its first block and is parked late in that wait. A third channel, next in line,
    // also starts on a boundary, so it waits before any block issues. dump_tready rises after a
    // count carried over from the park would have run out, and well within a fresh wait, so the
    // third channel's dump must arrive with LOST unchanged.
    task automatic check_wait_after_park(int first, int park_delay, int ready_delay);
      bit [63:0] firsts = (64'h1 << first) | (64'h1 << (CHANNELS_PER_ENGINE + first));
      bit [63:0] seconds = firsts << 1;
      bit [63:0] thirds = firsts << 2;
      bit [63:0] group = firsts | seconds | thirds;
      bit [31:0] lost [2];
      int earlier [CHANNELS];

      reg_read(ADDR_LOST0, lost[0]);
      reg_read(ADDR_LOST1, lost[1]);
      foreach (earlier[ch]) earlier[ch] = dumps[ch];

      // write three channels on each engine, the first oldest and the third youngest
      for (int e = 0; e < 2; e++) begin
        int ch = e * CHANNELS_PER_ENGINE + first;
        bit [31:0] now = wcount(e);
        bit [31:0] start_second = now - 32'(TURN_BACKLOG + lines(3));
        bit [31:0] start_third = now - 32'(TURN_BACKLOG + lines(1));
        write_fresh_channel(ch, sat_even, now - 32'(TURN_BACKLOG + lines(8)), now - 32'd1);
        write_fresh_channel(ch + 1, sat_odd, start_second, start_second);
        write_fresh_channel(ch + 2, sat_even, start_third, start_third);
      end
      for (int ch = 0; ch < CHANNELS; ch++)
        if (group[ch]) begin
          model.enable(ch);
          tracked[ch] = 1;
        end

      // park the second channels late in their wait, with dump_tready low throughout
      ready_mode = READY_LOW;
      parked_at = '{-1, -1};
      held_left_at = '{-1, -1};
      reg_write(ADDR_ENABLE_LO, group[31:0]);
      wait_dump_valid();
      fork
        begin
          wait_cycles(ready_delay);
          ready_mode = READY_HIGH;
        end
        begin
          port_delay(park_delay);
          request_park(seconds);
        end
      join
      park_channels(seconds, 1, 1);

      // wait for the dumps of the first and third channels, with none lost
      for (int ch = 0; ch < CHANNELS; ch++)
        if (firsts[ch] || thirds[ch])
          wait_dumps(ch, earlier[ch] + 1, 4000, "boundary behind a parked wait");
      for (int e = 0; e < 2; e++)
        expect_read(ADDR_LOST0 + 16'(e), lost[e],
                    $sformatf("LOST%0d after a park at delay %0d, ready at %0d", e, park_delay,
                              ready_delay));

      // A waiting dump is still kept when the held one leaves up to five cycles after its wait
      // ends, so a count carried over from the park would have lost it from here on.
      if (PROBES)
        for (int e = 0; e < 2; e++) begin
          note($sformatf("engine %0d: park at wait cycle %0d, held dump left at cycle %0d of the next one",
                         e, parked_at[e], held_left_at[e]));
          if (parked_at[e] >= 0 && held_left_at[e] >= 0
              && parked_at[e] + held_left_at[e] >= DUMP_WAIT + 6)
            meetings_stale_count++;
        end
      wait_cycles(LOOP_SETTLE);
      for (int ch = 0; ch < CHANNELS; ch++) if (firsts[ch] || thirds[ch]) check_loop_words(ch);
      park_channels(firsts | thirds, 0);
    endtask

    // The held dump's last beat leaves around the cycle in which the waiting boundary block gives
    // up. dump_tready is low until the close pairs wait, then rises at a delay behind the first
    // dump that is swept over the end of the wait. The samples then run on to each channel's next
    // boundary, whose dump shows any loss. A waiting dump is delivered or lost, never both or
    // neither.
    task automatic check_last_beat_at_wait_end(int first, int sat_first, int sat_second,
                                               int delay_first, int delay_last);
      bit [63:0] pairs = pair_channels(first);
      int earlier [CHANNELS];
      int kept = 0;
      int lost = 0;
      int kept_latest = -1;
      int lost_earliest = WAIT_FOLLOWED;

      note("close pairs with dump_tready raised around the end of the second boundary's wait");
      foreach (last_beat_at[i]) last_beat_at[i] = 0;
      for (int delay = delay_first; delay <= delay_last; delay++) begin
        bit [31:0] counted [2];
        bit [31:0] counted_after [2];
        int gaps [2];
        int delivered [2];

        reg_read(ADDR_LOST0, counted[0]);
        reg_read(ADDR_LOST1, counted[1]);
        gaps = lost_dumps;
        foreach (earlier[ch]) earlier[ch] = dumps[ch];
        ready_mode = READY_LOW;
        held_left_at = '{-1, -1};
        start_close_pairs(first, sat_first, sat_second);
        wait_dump_valid();
        wait_cycles(delay);
        ready_mode = READY_HIGH;
        wait_cycles(2);
        wait_dump_quiet(300);

        // run on to the next boundaries
        for (int e = 0; e < 2; e++) begin
          int second = e * CHANNELS_PER_ENGINE + first + 1;
          delivered[e] = dumps[second] - earlier[second];
          earlier[second] += delivered[e];
          earlier[second - 1]++;
        end
        set_beats(BEATS_EVERY, 1);
        for (int ch = 0; ch < CHANNELS; ch++)
          if (pairs[ch]) wait_dumps(ch, earlier[ch] + 1, lines(3000), "next boundary after the pair");
        set_beats(BEATS_OFF);
        wait_dump_quiet(300);

        reg_read(ADDR_LOST0, counted_after[0]);
        reg_read(ADDR_LOST1, counted_after[1]);
        for (int e = 0; e < 2; e++) begin
          int count = int'(counted_after[e] - counted[e]);
          int gap = lost_dumps[e] - gaps[e];
          if (count != gap)
            fail($sformatf("ready at delay %0d: LOST%0d rose by %0d, the sequence gaps show %0d", delay,
                           e, count, gap));
          if (delivered[e] + gap != 1)
            fail($sformatf("ready at delay %0d: the waiting dump of engine %0d was delivered %0d times and lost %0d times",
                           delay, e, delivered[e], gap));
          if (delivered[e] == 1) begin
            kept++;
            if (held_left_at[e] > kept_latest) kept_latest = held_left_at[e];
          end else begin
            lost++;
            if (held_left_at[e] >= 0 && held_left_at[e] < lost_earliest) lost_earliest = held_left_at[e];
          end
        end
        park_channels(pairs, 0);
      end
      note($sformatf("ready swept from %0d to %0d cycles behind the first dump: %0d waiting dumps kept, %0d lost",
                     delay_first, delay_last, kept, lost));
      if (kept == 0 || lost == 0) fail("the sweep of dump_tready does not span the end of the wait");

      // A waiting dump is kept if the held one left by the cycle it is taken, so the outcome
      // follows the wait cycle of that last beat.
      if (PROBES) begin
        int low = -1;
        int high = -1;
        foreach (last_beat_at[i])
          if (last_beat_at[i] != 0) begin
            if (low < 0) low = i;
            high = i;
          end
        note($sformatf("held dumps left their buffers at wait cycles %0d to %0d", low, high));
        note($sformatf("waiting dumps kept up to a last beat at wait cycle %0d, lost from %0d on",
                       kept_latest, lost_earliest));
        if (kept_latest >= lost_earliest)
          fail($sformatf("a waiting dump was kept behind a last beat at wait cycle %0d, and lost behind one at %0d",
                         kept_latest, lost_earliest));
      end
      for (int at = DUMP_WAIT - 1; at <= DUMP_WAIT + 1; at++)
        report_meetings($sformatf("last beat of the held dump at wait cycle %0d", at), last_beat_at[at]);
    endtask

    // Wait for the first beat of the next dump of a channel.
    task automatic wait_dump_start(int ch);
      longint start = cycle;
      int seen = dump_starts;
      forever begin
        wait (dump_starts != seen || cycle - start > lines(20000));
        if (dump_starts == seen) begin
          fail($sformatf("channel %0d gave no dump for %0d cycles", ch, cycle - start));
          return;
        end
        seen = dump_starts;
        if (dump_start_channel == ch) return;
      end
    endtask

    // Stage word 7 of a channel for the integration three after its next dump, and wait until
    // that integration has ended.
    task automatic stage_and_wait(tb_channel chan, int length);
      bit [15:0] target;
      wait_dumps(chan.ch, dumps[chan.ch] + 1, lines(20000), "staging");
      target = last_sequence[chan.ch] + 16'd3;
      chan.said = model.state_word(chan.ch, 5)[63:32] + rng_signed(1 << 15);
      chan.sfrom = target;
      chan.slen = length;
      reg_write(state_addr(chan.ch, 7, 0), chan.said);
      reg_write(state_addr(chan.ch, 7, 1), chan.word(7)[63:32]);
      while ($signed(16'(last_sequence[chan.ch] - target)) < 0)
        wait_dumps(chan.ch, dumps[chan.ch] + 1, lines(20000), "staging");
    endtask

    // Word 7 writes in the cycles of the loop processor's accesses to the same channel. The
    // channel runs alone on engine 1 and stays resident. At the first beat of each of its dumps
    // two word 7 writes start, eight port cycles apart, and their delay is swept over those 40
    // core cycles, so that the writes meet the loop update's state accesses.
    task automatic check_word7_during_loop();
      int ch = CHANNELS_PER_ENGINE;
      int saved_gap = port_gap_max;
      tb_channel chan = channels[ch];

      port_gap_max = 0;
      beat_interval[1] = 1;
      stage_and_wait(chan, 1);

      // The staged integration has passed, so neither the aiding nor the free bits 63:58 written
      // here take effect. Each write goes to its own half and is read back.
      meetings_word7_loop = 0;
      for (int delay = 0; delay < 40; delay++) begin
        int taken = dumps[ch];
        bit [31:0] upper = {6'(rng()), chan.word(7)[57:32]};
        wait_dump_start(ch);
        port_delay(delay);
        chan.said = rng();
        reg_write(state_addr(ch, 7, 0), chan.said);
        reg_write(state_addr(ch, 7, 1), upper);
        wait_dumps(ch, taken + 1, lines(20000), "word 7 writes");
        expect_read(state_addr(ch, 7, 0), chan.said, "lower half of word 7 written during a loop update");
        expect_read(state_addr(ch, 7, 1), upper, "upper half of word 7 written during a loop update");
        check_loop_words(ch);
      end
      report_meetings("word 7 write and loop access", meetings_word7_loop);

      // A staged length reaches the running copy only through the forward of the port write.
      meetings_forward_span = 0;
      stage_and_wait(chan, 2);
      report_meetings("turn spanning a forwarded word 7 write", meetings_forward_span);
      beat_interval[1] = lines(1);
      port_gap_max = saved_gap;
    endtask

    // Write a fresh state whose first boundary is wrap_offset lines after the start, and set
    // the start block last, behind lines behind the samples, so that the backlog is exact.
    task automatic restart_channel(int ch, int behind, int wrap_offset, int lane);
      tb_channel chan = new_channel(ch, ch % 2 == 0 ? sat_even : sat_odd, BLOCK_ALIGNED_RATE, 0);
      chan.boundary_at_first_wrap(1);
      chan.place_wrap(32'(lines(wrap_offset)), lane, rng());
      write_channel(chan, 1);
      // A start before block 0 would read lines never written since reset, so the restart waits
      // until the buffer holds the lines to start behind.
      while (wcount(engine_of(ch)) < 32'(lines(behind))) @(negedge clk);
      chan.block = wcount(engine_of(ch)) - 32'(lines(behind));
      reg_write(state_addr(ch, 3, 0), chan.block);
    endtask

    // park: parking mid-integration and mid-turn, refused writes, idle entry and exit, parks
    // while a boundary waits for the dump buffer, and parks at a channel switch
    task automatic run_park();
      bit [63:0] mask = channel_mask(0, 4) | channel_mask(CHANNELS_PER_ENGINE, 4);
      int second = CHANNELS_PER_ENGINE;
      bit [31:0] value;
      bit [2:0] status;
      bit [63:0] word;
      bit loop_busy_seen = 0;
      int polls;

      power_up();
      write_gains(BLOCK_ALIGNED_RATE);
      sat_even = 11;
      sat_odd = 4;
      load_satellite(make_satellite(sat_even, 16));
      load_satellite(make_satellite(sat_odd, 33));
      make_sky(0, satellites[sat_even], satellites[sat_odd], 1122, BLOCK_ALIGNED_RATE, 2);
      make_sky(1, satellites[sat_odd], satellites[sat_even], 1454, BLOCK_ALIGNED_RATE, 2);
      check_refused_clear();
      check_enable_during_park();

      // Enable the channels of engine 0 without samples, so that they load one after another and
      // then wait with no backlog. Write word 0 of each in turn at delays of 0 to 6 port cycles
      // behind the enable write, so that some writes meet the load of their channel.
      for (int ch = 0; ch < CHANNELS_PER_ENGINE; ch++) restart_channel(ch, 0, 20, 1);
      for (int delay = 0; delay < 7; delay++)
        for (int ch = 0; ch < CHANNELS_PER_ENGINE; ch++) begin
          enable_channels(channel_mask(0, CHANNELS_PER_ENGINE), '0, 50, ch, 5 * delay);
          park_channels(channel_mask(0, CHANNELS_PER_ENGINE), delay == 6 && ch == CHANNELS_PER_ENGINE - 1);
        end
      note($sformatf("writes behind %0d enables refused", 7 * CHANNELS_PER_ENGINE));

      // Park the last of the sixteen right behind their enable, while its load still waits for
      // the others: it must start, then park, and the others keep running.
      begin
        bit [63:0] group = channel_mask(0, CHANNELS_PER_ENGINE);
        bit [63:0] last = 64'h1 << (CHANNELS_PER_ENGINE - 1);
        bit [31:0] expected = 32'(group & ~last);
        bit [31:0] active;
        int polls = 0;

        for (int ch = 0; ch < CHANNELS_PER_ENGINE; ch++) begin
          model.enable(ch);
          tracked[ch] = 1;
        end
        reg_write(ADDR_ENABLE_LO, group[31:0]);
        parking[CHANNELS_PER_ENGINE - 1] = 1;
        request_park(last);
        do begin
          reg_read(ADDR_ACTIVE_LO, active);
          polls++;
        end while (active !== expected && polls < 50);
        if (active !== expected)
          fail($sformatf("ACTIVE_LO %h after an enable and a park during its load, expected %h", active,
                         expected));
        expect_refused(0, "after an enable and a park during its load");
        model.park(CHANNELS_PER_ENGINE - 1);
        tracked[CHANNELS_PER_ENGINE - 1] = 0;
        parking[CHANNELS_PER_ENGINE - 1] = 0;
        check_parked_state(CHANNELS_PER_ENGINE - 1);
        park_channels(group & ~last, 1);
      end
      note("a park during the enable's load parks the channel after it starts");

      for (int ch = 0; ch < CHANNELS; ch++)
        if (mask[ch]) restart_channel(ch, 0, 20 + 30 * (ch % 4), rng_range(1, LANES));
      enable_channels(mask, '0, 100);
      set_beats(BEATS_EVERY, lines(2));
      for (int ch = 0; ch < CHANNELS; ch++) if (mask[ch]) wait_dumps(ch, 1, lines(20000), "first dumps");

      // park two channels mid-integration, rewrite and restart them
      note("parking channels 1 and 2 mid-integration");
      park_channels(64'h6, 1);
      restart_channel(1, 100, 140, LANES);
      restart_channel(2, 300, 100, 1);
      enable_channels(64'h6, '0, 100);

      // writes of words 0 to 6 of an enabled channel are refused
      for (int word = 0; word < 7; word++) begin
        bit [31:0] refused = 32'hDEAD_0000 + 32'(word);
        reg_write(state_addr(0, word, word % 2), refused);
        expect_read(ADDR_ERROR, 1, $sformatf("ERROR after writing word %0d of a running channel", word));
        reg_write(ADDR_ERROR, 1);
        reg_read(state_addr(0, word, word % 2), value);
        if (value == refused) fail($sformatf("refused write of word %0d reached the memory", word));
      end
      expect_read(ADDR_ERROR, 0, "ERROR after clearing");

      // enable of an enabled channel is ignored
      reg_write(ADDR_ENABLE_LO, 32'h1);

      // enable and park in one go: the channel starts, then parks
      restart_channel(4, 10, 410, 5);
      model.enable(4);
      tracked[4] = 1;
      reg_write(ADDR_ENABLE_LO, 32'h10);
      park_channels(64'h10, 1);
      reg_write(ADDR_PARK_LO, 32'h10);
      expect_read(ADDR_ACTIVE_LO, mask[31:0], "ACTIVE_LO after parking a parked channel");
      restart_channel(4, 50, 70, LANES - 4);
      enable_channels(64'h10, '0, 100);

      // park the last channel of engine 1 while it catches up in full turns
      note("parking engine 1 down to its last channel");
      park_channels(channel_mask(second, 3), 1);
      park_channels(64'h1 << (second + 3), 1);
      restart_channel(second + 3, 360, 470, LANES / 2);
      enable_channels(64'h1 << (second + 3), '0, 0);
      wait_cycles(150);
      park_channels(64'h1 << (second + 3), 1);
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (!status[1] && polls < 50);
      if (!status[1]) fail("engine 1 is not idle after its last channel parked");

      // idle entry with the loop processor busy: four boundaries together, then park at once
      for (int ch = second; ch < second + 4; ch++) restart_channel(ch, 20, 50, 4);
      enable_channels(64'hF << second, '0, 0);
      while (dump_tvalid !== 1'b1) @(negedge clk);
      request_park(64'hF << second);
      read_status(status);
      loop_busy_seen = !status[2];
      park_channels(64'hF << second, 1);
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while ((!status[1] || !status[2]) && polls < 50);
      if (!status[1] || !status[2]) fail($sformatf("STATUS %b after engine 1 parked", status));
      if (loop_busy_seen) note("engine 1 idle, the loop processor was busy at the park");
      else note("engine 1 idle, the loop processor had already finished at the park");

      // idle exit: a start block still in the buffer
      restart_channel(second, 250, 150, LANES);
      enable_channels(64'h1 << second, '0, 100);
      wait_dumps(second, 2, lines(20000), "after idle exit");

      // park everything: the whole block goes idle
      park_channels(channel_mask(0, 5) | (64'h1 << second), 1);
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (status != 3'b111 && polls < 50);
      if (status != 3'b111) fail($sformatf("STATUS %b with every channel parked", status));
      restart_channel(3, 200, 50, 7);
      enable_channels(64'h8, '0, 100);
      wait_dumps(3, dumps[3] + 1, lines(20000), "after the block was idle");
      finish_traffic(4);
      expect_counters_clear("park");
      void'(count_good_channels(64'h8, 2));
      park_channels(64'h8, 1);
      check_park_during_dump_wait(6);
      expect_counters_clear("park, after the close pairs");
      note("boundaries behind a park in a wait, with no block issued between");
      check_wait_after_park(8, 24, 60);
      check_wait_after_park(8, 30, 70);
      report_meetings("wait behind a park with no block issued between", meetings_stale_count);
      expect_counters_clear("park, after the waits behind a park");
      check_park_before_first_block(12);
      expect_counters_clear("park, after the parks before a first block");
      for (int ch = 0; ch < CHANNELS; ch++)
        if (bad_dumps[ch] != 0) fail($sformatf("channel %0d had %0d bad dumps", ch, bad_dumps[ch]));
      check_switch_parks();
    endtask

    // long: 50-period integrations on one engine, one of them summing near full scale
    task automatic run_long();
      tb_channel chan;
      longint largest;

      power_up();
      write_gains(NOMINAL_RATE);
      load_satellite(make_satellite(15, 1500));
      load_satellite(make_satellite(0, 1, 1));
      antennas[0] = new(tb_antenna::FIXED, 0);
      antennas[0].fixed_beat = 32'h8888_8888;

      // A fixed carrier index and an all-zero code make every tap grow by 80 a sample.
      chan = new_channel(0, 0, NOMINAL_RATE, 0);
      chan.boundary_at_first_wrap(50);
      chan.place_wrap(32'(lines(24)), 3, 0);
      chan.theta = 32'h1000_0000;
      chan.omega = 0;
      chan.ovl = 0;
      write_channel(chan);

      // a random code whose overlay wraps at 1,500 inside the integration
      chan = new_channel(1, 15, NOMINAL_RATE + 32'd20000, 0);
      chan.boundary_at_first_wrap(50);
      chan.place_wrap(32'(lines(40)), LANES, rng());
      chan.ovl = 1480;
      chan.sym = 2045;
      chan.sper = 2;
      write_channel(chan);
      reg_write(ADDR_K1, 0);
      reg_write(ADDR_K1 + 1, 0);
      reg_write(ADDR_K1 + 2, 0);

      // Beats come a block a channel every other cycle to shorten the run, so both keep up.
      enable_channels(64'h3, '0, 100);
      beat_mode[0] = BEATS_EVERY;
      beat_interval[0] = lines(1);
      while (dumps[0] < 2 || dumps[1] < 2) begin
        wait_cycles(25000);
        note($sformatf("block %0d, dumps %0d and %0d", wcount(0), dumps[0], dumps[1]));
        if (cycle > lines(400000)) begin
          fail("50-period integrations did not end");
          break;
        end
      end
      largest = largest_tap[0];
      note($sformatf("largest tap of channel 0 is %0d, 2^26 is %0d", largest, 64'd1 << 26));
      if (largest < (64'd1 << 25)) fail("the 50-period sums stayed small");
      finish_traffic(2);
      expect_counters_clear("long");
      void'(count_good_channels(64'h3, 2));
    endtask

    // Register values after a core reset
    task automatic check_reset_values(string what, bit [31:0] k1);
      expect_read(ADDR_ID, ID_VALUE, {what, ": ID"});
      expect_read(ADDR_ACTIVE_LO, 0, {what, ": ACTIVE_LO"});
      expect_read(ADDR_ACTIVE_HI, 0, {what, ": ACTIVE_HI"});
      expect_read(ADDR_WCOUNT0, 0, {what, ": WCOUNT0"});
      expect_read(ADDR_WCOUNT1, 0, {what, ": WCOUNT1"});
      expect_read(ADDR_BUSY0, 0, {what, ": BUSY0"});
      expect_read(ADDR_BUSY1, 0, {what, ": BUSY1"});
      expect_read(ADDR_K1, k1, {what, ": K1"});
      expect_read(ADDR_CODE_BASE, 0, {what, ": CODE_BASE"});
      expect_read(ADDR_OVL_LEN, 0, {what, ": OVL_LEN0"});
      expect_counters_clear(what);
    endtask

    task automatic start_traffic();
      bit [63:0] mask = traffic_channels();
      write_gains(BLOCK_ALIGNED_RATE);
      reg_write(ADDR_OVL_LEN + 16'(sat_even), 32'(satellites[sat_even].overlay_length));
      reg_write(ADDR_OVL_LEN + 16'(sat_odd), 32'(satellites[sat_odd].overlay_length));
      for (int ch = 0; ch < CHANNELS; ch++)
        if (mask[ch]) restart_channel(ch, 0, 10 + 17 * (ch % 4), rng_range(1, LANES));
      enable_channels(mask, '0, 50);
      set_beats(BEATS_EVERY, lines(2));
      for (int ch = 0; ch < CHANNELS; ch++) if (mask[ch]) wait_dumps(ch, dumps[ch] + 1, lines(20000), "traffic");
    endtask

    // the first two channels of each engine
    function automatic bit [63:0] traffic_channels();
      return 64'h3 | (64'h3 << CHANNELS_PER_ENGINE);
    endfunction

    function automatic bit [31:0] traffic_channels_half(int half);
      bit [63:0] mask = traffic_channels();
      return mask[32 * half +: 32];
    endfunction

    // A port reset lands in cycle `offset` of a transfer, `phase` ns after the port clock edge:
    // the transfer completes or is dropped.
    task automatic port_reset_in_transfer(int offset, int phase, int target, bit write);
      bit [15:0] addr = target == 0 ? ADDR_OVL_LEN + 15 :
                        target == 1 ? memory_addr(MEM_PILOT, 15, 3, 1) : state_addr(20, 7, 0);
      bit [31:0] mask = target == 0 ? 32'h7FF : 32'hFFFF_FFFF;
      bit [31:0] previous;
      bit [31:0] after;
      bit [31:0] value = rng() & mask;
      bit [31:0] unused;
      bit done;

      reg_read(addr, previous);
      fork
        port_access(write, write ? addr : ADDR_ID, value, unused, done);
        begin
          @(posedge port_clk);
          while (port_req !== 1'b1) @(posedge port_clk);
          repeat (offset) @(posedge port_clk);
          #(phase);
          port_rst_n = 1'b0;
          repeat (16) @(posedge port_clk);
          #3;
          port_rst_n = 1'b1;
        end
      join
      if (write) begin
        // the first request after the reset starts in its first cycle
        reg_read(addr, after);
        if (after !== previous && after !== value)
          fail($sformatf("port reset %0d cycles into a write: %h reads %h, old %h, new %h", offset,
                         addr, after, previous, value));
        if (offset == 0 && after === value && value !== previous)
          fail($sformatf("a write to %h took effect although the port reset came before it could cross",
                         addr));
        if (done && after !== value)
          fail($sformatf("a write to %h was acknowledged, then lost to a port reset", addr));
        if (after === value && value !== previous) begin
          record_write(addr, value);
          sweep_completed++;
        end else if (value !== previous) begin
          sweep_dropped++;
        end
        expect_read(ADDR_ID, ID_VALUE, "ID after a port reset in a write");
      end else begin
        // a stale acknowledge of the read must not complete this write
        reg_write(addr, value);
        expect_read(addr, value, $sformatf("write after a port reset %0d cycles into a read", offset));
      end
    endtask

    // Start a fresh channel on each engine at block 0, with its first boundary in line
    // RESET_BOUNDARY_LINE, and start the samples a beat a cycle.
    task automatic start_boundary_channels(bit [63:0] mask, output longint start);
      reg_write(ADDR_OVL_LEN + 16'(sat_even), 32'(satellites[sat_even].overlay_length));
      reg_write(ADDR_OVL_LEN + 16'(sat_odd), 32'(satellites[sat_odd].overlay_length));
      for (int ch = 0; ch < CHANNELS; ch++)
        if (mask[ch]) write_fresh_channel(ch, ch % 2 == 0 ? sat_even : sat_odd, 0,
                                       32'(lines(RESET_BOUNDARY_LINE)));
      enable_channels(mask, '0, 20);
      set_beats(BEATS_EVERY, 1);
      start = cycle;
    endtask

    // A core reset must clear the dump flags of a boundary block in the correlation pipeline.
    // The reset is swept over the cycles around the issue of the boundary block of a channel on
    // each engine, with the core clock stopped through each reset. A flag left behind would fill
    // the dump buffer once the clock runs again, and stream a dump that no enabled channel made.
    task automatic check_reset_at_boundary();
      bit [63:0] mask = (64'h1 << RESET_CHANNEL) | (64'h1 << (CHANNELS_PER_ENGINE + RESET_CHANNEL));
      longint start;
      longint dump_at;
      int earlier [CHANNELS];

      note("core resets with the clock stopped, swept over a boundary block");
      meetings_reset_dump = 0;
      pulse_reset_clock_stopped(16);

      // time the first dump from the first beat
      foreach (earlier[ch]) earlier[ch] = dumps[ch];
      start_boundary_channels(mask, start);
      while (dump_tvalid !== 1'b1 && cycle - start < 2000) @(negedge clk);
      dump_at = cycle - start;
      for (int ch = 0; ch < CHANNELS; ch++)
        if (mask[ch]) wait_dumps(ch, earlier[ch] + 1, 2000, "boundary before the resets");
      note($sformatf("first dump %0d cycles after the first beat", dump_at));

      // reset with the boundary blocks in flight
      pulse_reset_clock_stopped(16);
      for (int offset = RESET_SWEEP_FIRST; offset <= RESET_SWEEP_LAST; offset++) begin
        start_boundary_channels(mask, start);
        while (cycle - start < dump_at - offset) @(negedge clk);
        pulse_reset_clock_stopped(16);
      end

      // no stale dump after the last reset or at the next start
      wait_cycles(200);
      foreach (earlier[ch]) earlier[ch] = dumps[ch];
      start_boundary_channels(mask, start);
      for (int ch = 0; ch < CHANNELS; ch++)
        if (mask[ch]) wait_dumps(ch, earlier[ch] + 1, 2000, "boundary after the resets");
      finish_traffic(2);
      park_channels(mask, 1);
      report_meetings("core reset with a dump flag in the pipeline", meetings_reset_dump);
    endtask

    // resets: each reset alone in traffic, at minimum length, together, across a transfer, and
    // with the core clock stopped at a boundary block
    task automatic run_resets();
      bit [31:0] value;
      bit [31:0] unused;
      bit done;
      int transfer;
      int cut_before;
      longint released;

      power_up();
      check_reset_values("power-up", 0);
      sat_even = 13;
      sat_odd = 2;
      load_satellite(make_satellite(sat_even, 21));
      load_satellite(make_satellite(sat_odd, 5));
      antennas[0] = new(tb_antenna::RANDOM, 0);
      antennas[1] = new(tb_antenna::SKY, 2);
      antennas[1].add_sky(satellites[sat_odd], 2, 64'd77 << 32, BLOCK_ALIGNED_RATE, 0, CARRIER_IF, 0,
                          3, 0);
      start_traffic();

      // port reset alone, at minimum length, in traffic
      note("port reset alone");
      pulse_reset(0, 1, 16);
      expect_read(ADDR_ID, ID_VALUE, "ID in the first cycle after a port reset");
      fork
        pulse_reset(0, 1, 16);
        begin
          repeat (4) @(negedge port_clk);
          expect_read(ADDR_ID, ID_VALUE, "ID requested during a port reset");
          if (port_rst_n !== 1'b1) fail("a request was answered during the port reset");
        end
      join
      expect_read(ADDR_ACTIVE_LO, traffic_channels_half(0), "ACTIVE_LO after a port reset");
      expect_read(ADDR_ACTIVE_HI, traffic_channels_half(1), "ACTIVE_HI after a port reset");
      expect_read(ADDR_K1 + GAIN_CODE_BASE, BLOCK_ALIGNED_RATE, "CODE_BASE after a port reset");
      for (int ch = 0; ch < 2; ch++) wait_dumps(ch, dumps[ch] + 1, lines(20000), "after a port reset");
      wait_dumps(CHANNELS_PER_ENGINE, dumps[CHANNELS_PER_ENGINE] + 1, lines(20000), "after a port reset");

      // The sweep of a port reset over the cycles of one transfer, in each core cycle of a port
      // cycle. Address 0 is written first, where cleared address flops would send a write.
      reg_write(ADDR_OVL_LEN + 15, 5);
      reg_write(16'h0000, 32'h0F1E_2D3C);
      transfer = port_cycles_last + 4;
      note($sformatf("port reset swept over %0d cycles of a transfer", transfer));
      sweep_completed = 0;
      sweep_dropped = 0;
      for (int offset = 0; offset <= transfer; offset++)
        for (int phase = 3; phase < 40; phase += 8)
          for (int target = 0; target < 3; target++) begin
            port_reset_in_transfer(offset, phase, target, 1);
            port_reset_in_transfer(offset, phase, target, 0);
          end
      note($sformatf("writes cut by a port reset: %0d completed, %0d dropped", sweep_completed,
                     sweep_dropped));

      // read back every memory word written so far, so that a cut write that went astray shows
      begin
        int words = 0;
        for (int addr = 0; addr < 16'h1000; addr++)
          if (memory_written[addr]) begin
            expect_read(16'(addr), memory_image[addr], "memory after the port reset sweep");
            words++;
          end
        note($sformatf("%0d memory words read back after the sweep", words));
      end
      for (int ch = 0; ch < 2; ch++) wait_dumps(ch, dumps[ch] + 1, lines(20000), "after the sweep");

      // core reset alone with a dump and a write in flight
      note("core reset with a dump and a write in flight");
      ready_mode = READY_LOW;
      while (dump_tvalid !== 1'b1) @(negedge clk);
      ready_mode = READY_HIGH;
      while (dump_index < 5) @(negedge clk);
      ready_mode = READY_LOW;
      cut_before = cut_dumps;
      value = rng();
      fork
        port_access(1, ADDR_K1, value, unused, done);
        begin
          while (port_req !== 1'b1) @(posedge port_clk);
          pulse_reset(1, 0, 16);
        end
      join
      ready_mode = READY_HIGH;
      if (!done) fail("the write in flight at the core reset did not complete");
      record_write(ADDR_K1, value);
      if (cut_dumps != cut_before + 1) fail("the dump in flight was not cut at the core reset");
      wait_cycles(20);
      check_reset_values("core reset", value);

      // request during a core reset: held until the reset ends
      note("request during a core reset");
      value = rng();
      fork
        pulse_reset(1, 0, 16);
        begin
          repeat (4) @(negedge port_clk);
          port_access(1, ADDR_K1 + 1, value, unused, done);
          if (rst_n !== 1'b1) fail("a request was answered during the core reset");
        end
      join
      record_write(ADDR_K1 + 1, value);
      expect_read(ADDR_K1 + 1, value, "K2 written during a core reset");

      // requests in the first cycle after a core reset
      note("requests right after a core reset");
      pulse_reset(1, 0, 16);
      expect_read(ADDR_ID, ID_VALUE, "ID in the first cycle after a core reset");
      value = rng();
      reg_write(ADDR_K1 + 2, value);
      expect_read(ADDR_K1 + 2, value, "K3 after a core reset");

      // both resets together at minimum length
      note("both resets together");
      pulse_reset(1, 1, 16);
      released = cycle;
      expect_read(ADDR_ID, ID_VALUE, "ID in the first cycle after both resets");
      check_reset_values("both resets", 0);

      // memories kept their contents through every reset
      for (int addr = 0; addr < 4096; addr += 29)
        if (memory_written[addr]) expect_read(16'(addr), memory_image[addr], "memory after resets");

      check_reset_at_boundary();

      // traffic again, with the codes written before the resets
      start_traffic();
      note("port reset while the core is in reset");
      fork
        pulse_reset(1, 0, 40);
        begin
          repeat (10) @(negedge port_clk);
          pulse_reset(0, 1, 16);
        end
      join
      check_reset_values("overlapping resets", 0);
      start_traffic();
      finish_traffic(4);
      expect_counters_clear("resets");
      for (int ch = 0; ch < CHANNELS; ch++)
        if (bad_dumps[ch] != 0) fail($sformatf("channel %0d had %0d bad dumps", ch, bad_dumps[ch]));
    endtask

    // Parks at a channel switch

    // Write a fresh channel that starts at block start and has its first boundary in lane lane
    // of block wrap_block.
    task automatic write_placed_channel(int ch, int sat, bit [31:0] start, bit [31:0] wrap_block,
                                        int lane);
      tb_channel chan = new_channel(ch, sat, BLOCK_ALIGNED_RATE, start);
      chan.boundary_at_first_wrap(1);
      chan.place_wrap(wrap_block, lane, rng());
      write_channel(chan, 1);
    endtask

    task automatic track_channels(bit [63:0] mask);
      for (int ch = 0; ch < CHANNELS; ch++)
        if (mask[ch]) begin
          model.enable(ch);
          tracked[ch] = 1;
        end
    endtask

    // Wait for ACTIVE to drop the parked channels, whatever dump_tready does meanwhile.
    task automatic wait_parked(bit [63:0] mask, string what);
      bit [31:0] active;
      int polls = 0;
      do begin
        reg_read(ADDR_ACTIVE_LO, active);
        polls++;
      end while ((active & mask[31:0]) != 0 && polls < 100);
      if ((active & mask[31:0]) != 0)
        fail($sformatf("%s: ACTIVE_LO %h still shows parked channels %h", what, active,
                       mask[31:0]));
    endtask

    // Stream antenna 0 a beat a cycle until the channel's next boundary gives its dump, then stop
    // the samples and park the channel, checking its written-back words. Returns 1 if every dump
    // of the channel so far matched the model.
    task automatic run_on_and_park(int ch, int dumps_wanted, string what, output bit matched);
      int bad_before = bad_dumps[ch];
      beat_interval[0] = 1;
      beat_mode[0] = BEATS_EVERY;
      wait_dumps(ch, dumps_wanted, lines(3000), what);
      set_beats(BEATS_OFF);
      park_channels(64'h1 << ch, 1);
      matched = bad_dumps[ch] == bad_before;
    endtask

    // Channel a ends its turn on a boundary in its last block, with the samples stopped and
    // dump_tready low, so that its dump stays in the engine's buffer. Channel b, next, starts on a
    // boundary in its first block, which waits for that buffer, and is parked during the wait at
    // a delay behind the first offer of a's dump. a's partial integration must survive into its
    // next dump.
    task automatic park_behind_held_dump(int a, int b, int delay, output bit matched);
      bit [31:0] now = wcount(0);
      bit [31:0] start_b = now - 32'(TURN_BACKLOG + 10);
      bit [63:0] pair = (64'h1 << a) | (64'h1 << b);
      int earlier = dumps[a];

      write_placed_channel(a, sat_even, now - 32'(TURN_BACKLOG + 60), now - 32'd1,
                           rng_range(1, LANES / 2));
      write_placed_channel(b, sat_odd, start_b, start_b, rng_range(1, LANES));
      track_channels(pair);
      ready_mode = READY_LOW;
      reg_write(ADDR_ENABLE_LO, pair[31:0]);
      wait_dump_valid();
      port_delay(delay);
      parking[b] = 1;
      request_park(64'h1 << b);
      wait_parked(64'h1 << b, $sformatf("park of channel %0d behind a held dump", b));
      ready_mode = READY_HIGH;
      park_channels(64'h1 << b, 0, 1);
      run_on_and_park(a, earlier + 2, "next boundary after a park behind a held dump", matched);
    endtask

    // Channel a ends its turn on a boundary in its last block with the samples stopped, and
    // channel b takes the next turn. The park of b is written offset core cycles behind the
    // enable of both, so that a sweep of offsets lands around the switch from a to b. With
    // offset below 0 there is no park, and the return value is the number of core cycles from the
    // enable to the first offer of a's dump.
    task automatic park_at_switch(int a, int b, int offset, output bit matched, output int dump_at);
      bit [31:0] now = wcount(0);
      bit [63:0] pair = (64'h1 << a) | (64'h1 << b);
      int earlier = dumps[a];
      longint enabled;

      write_placed_channel(a, sat_even, now - 32'(TURN_BACKLOG + 60), now - 32'd1,
                           rng_range(1, LANES / 2));
      write_placed_channel(b, sat_odd, now - 32'(TURN_BACKLOG + 10), now + 32'(lines(300)),
                           rng_range(1, LANES));
      track_channels(pair);
      reg_write(ADDR_ENABLE_LO, pair[31:0]);
      enabled = cycle;
      fork
        begin
          wait_dump_valid();
          dump_at = int'(cycle - enabled);
        end
        if (offset >= 0) begin
          port_delay(offset);
          parking[b] = 1;
          request_park(64'h1 << b);
        end
      join
      if (offset >= 0) park_channels(64'h1 << b, 0, 1);
      run_on_and_park(a, earlier + 2, "next boundary after a park at a switch", matched);
      if (offset < 0) park_channels(64'h1 << b, 0);
    endtask

    // Five channels of engine 0 and six of engine 1 end their turns on boundaries one after
    // another, which keeps the loop processor busy. Channel a follows on engine 0 with a boundary
    // early in its turn, and channel b then starts on a boundary in its first block, which waits
    // for the loop processor to take an input of the engine, and is parked during the wait at a
    // delay behind a's dump. The others are parked before the samples run again, so that a takes
    // the next turn and reloads its sums.
    task automatic park_behind_busy_loop(int a, int b, int delay, output bit matched);
      bit [63:0] others = channel_mask(3, 5) | channel_mask(CHANNELS_PER_ENGINE + 3, 6);
      bit [63:0] pair = (64'h1 << a) | (64'h1 << b);
      bit [31:0] start_a = wcount(0) - 32'(TURN_BACKLOG + 4);
      bit [31:0] start_b = wcount(0) - 32'(TURN_BACKLOG);
      int earlier = dumps[a];

      for (int ch = 0; ch < CHANNELS; ch++)
        if (others[ch]) begin
          bit [31:0] now = wcount(engine_of(ch));
          int step = (ch % CHANNELS_PER_ENGINE) - 3;
          write_placed_channel(ch, ch % 2 == 0 ? sat_even : sat_odd,
                               now - 32'(TURN_BACKLOG + 24 - 4 * step), now - 32'd1,
                               rng_range(1, LANES));
        end
      write_placed_channel(a, sat_even, start_a, start_a + 32'd4, rng_range(1, LANES / 2));
      write_placed_channel(b, sat_odd, start_b, start_b, rng_range(1, LANES));
      track_channels(others | pair);
      reg_write(ADDR_ENABLE_LO, others[31:0]);
      reg_write(ADDR_ENABLE_LO, pair[31:0]);
      wait_dump_start(a);
      port_delay(delay);
      parking[b] = 1;
      request_park(64'h1 << b);
      park_channels(64'h1 << b, 0, 1);
      park_channels(others, 0);
      run_on_and_park(a, earlier + 2, "next boundary after a park behind a busy loop", matched);
    endtask

    // Parks of a channel that its engine has switched to, before its first block issues, must
    // leave the sums of the channel before it intact.
    task automatic check_switch_parks();
      int a = 1;
      int b = 2;
      int dump_at;
      int differed;
      bit matched;

      start_part("parks at a switch");
      write_gains(BLOCK_ALIGNED_RATE);
      sat_even = 6;
      sat_odd = 9;
      load_satellite(make_satellite(sat_even, 18));
      load_satellite(make_satellite(sat_odd, 27));
      make_sky(0, satellites[sat_even], satellites[sat_odd], 2301, BLOCK_ALIGNED_RATE, 2);
      make_sky(1, satellites[sat_odd], satellites[sat_even], 3517, BLOCK_ALIGNED_RATE, 2);
      set_beats(BEATS_EVERY, 1);
      while (wcount(0) < 32'(lines(400)) || wcount(1) < 32'(lines(400))) wait_cycles(100);
      set_beats(BEATS_OFF);

      note("park of the next channel while its first block waits behind a held dump");
      differed = 0;
      for (int delay = 0; delay <= 30; delay += 3) begin
        park_behind_held_dump(a, b, delay, matched);
        if (!matched) begin
          differed++;
          note($sformatf("park at delay %0d: channel %0d's next dump differs", delay, a));
        end
      end
      note($sformatf("%0d of 11 parks behind a held dump changed channel %0d's sums", differed, a));

      // The park is written at 48 offsets behind the enable, one core cycle apart, around the
      // switch that follows the offer of a's dump by a few cycles.
      note("park of the next channel swept across the switch");
      park_at_switch(a, b, -1, matched, dump_at);
      note($sformatf("a's dump offered %0d cycles after the enable", dump_at));
      differed = 0;
      for (int offset = dump_at - 52; offset < dump_at - 4; offset++) begin
        int seen_at;
        park_at_switch(a, b, offset, matched, seen_at);
        if (!matched) begin
          differed++;
          note($sformatf("park at offset %0d, dump at %0d: channel %0d's next dump differs", offset,
                         seen_at, a));
        end
      end
      note($sformatf("%0d of 48 parks across the switch changed channel %0d's sums", differed, a));

      note("park of the next channel while its first block waits for a busy loop processor");
      differed = 0;
      for (int delay = 30; delay <= 100; delay += 10) begin
        park_behind_busy_loop(a, b, delay, matched);
        if (!matched) begin
          differed++;
          note($sformatf("park at delay %0d: channel %0d's next dump differs", delay, a));
        end
      end
      note($sformatf("%0d of 8 parks behind a busy loop processor changed channel %0d's sums",
                     differed, a));
      expect_read(ADDR_ERROR, 0, "ERROR after the parks at a switch");
      expect_read(ADDR_DROPPED0, 0, "DROPPED0 after the parks at a switch");
      for (int ch = 0; ch < CHANNELS; ch++)
        if (bad_dumps[ch] != 0) fail($sformatf("channel %0d had %0d bad dumps", ch, bad_dumps[ch]));
    endtask

    // Overload

    // A quarter of engine 0's channels start at legal blocks, and antenna 0 streams all-zero
    // samples a beat a cycle, twice what the engine can correlate for them. Dropped blocks leave
    // the sums exact. Once the stream stops after stop_cycles, the engine must serve every
    // channel until its backlog is below TURN_BACKLOG.
    task automatic overload_trial(int stop_cycles, output int worst);
      int count = CHANNELS_PER_ENGINE / 4;
      bit [63:0] mask = channel_mask(0, count);
      bit [31:0] now = wcount(0);
      bit [31:0] busy;
      bit [31:0] busy_before;
      bit [31:0] dropped_before;
      bit [31:0] value;
      longint started;
      longint stopped;

      reg_read(ADDR_DROPPED0, dropped_before);
      for (int ch = 0; ch < count; ch++) begin
        bit [31:0] start = now - 32'(lines(50 * ch));
        write_placed_channel(ch, sat_even, start, start + 32'(lines(60 + 90 * ch)),
                             rng_range(1, LANES));
      end
      enable_channels(mask, '0, 50);

      // overload until the stream stops
      beat_interval[0] = 1;
      beat_mode[0] = BEATS_EVERY;
      started = cycle;
      while (cycle - started < stop_cycles) begin
        longint left = stop_cycles - (cycle - started);
        wait_cycles(left < 4000 ? left : 4000);
        reg_read(ADDR_BUSY0, busy);
        reg_read(ADDR_DROPPED0, value);
        note($sformatf("streaming: W %0d, BUSY0 %0d, DROPPED0 %0d", wcount(0), busy, value));
      end
      set_beats(BEATS_OFF);
      stopped = cycle;
      note($sformatf("stream stopped after %0d cycles at W %0d", stopped - started, wcount(0)));

      // wait until BUSY0 stands still
      reg_read(ADDR_BUSY0, busy_before);
      for (int polls = 1; ; polls++) begin
        wait_cycles(1000);
        reg_read(ADDR_BUSY0, busy);
        if (busy == busy_before) break;
        busy_before = busy;
        if (polls % 8 == 0) note($sformatf("catching up: BUSY0 %0d, %0d dumps", busy, dumps_total));
        if (cycle - stopped > 4 * longint'(stop_cycles)) begin
          fail($sformatf("engine 0 still busy %0d cycles after the stream stopped",
                         cycle - stopped));
          break;
        end
      end
      note($sformatf("BUSY0 stands at %0d, %0d cycles after the stream stopped", busy,
                     cycle - stopped));
      expect_read(ADDR_WCOUNT0, wcount(0), "WCOUNT0 with the stream stopped");
      reg_read(ADDR_DROPPED0, value);
      if (value == dropped_before)
        fail("no block was dropped, so the stream did not overload the engine");
      wait_dump_quiet(300);

      // the written-back blocks show each channel's backlog
      park_channels(mask, 1);
      worst = 0;
      for (int ch = 0; ch < count; ch++) begin
        int backlog;
        reg_read(state_addr(ch, 3, 0), value);
        backlog = int'(wcount(0) - value);
        if (backlog > worst) worst = backlog;
        if (backlog >= TURN_BACKLOG)
          fail($sformatf("stop after %0d cycles: channel %0d parked at block %0d, %0d blocks behind W %0d, while BUSY0 stood still",
                         stop_cycles, ch, value, backlog, wcount(0)));
      end
    endtask

    // After a stream that overloads an engine stops, every channel catches up.
    task automatic check_overloads();
      int stops [3] = '{20000, 26000, 32000};
      bit [31:0] value;
      int worst;

      start_part("overloads");
      write_gains(BLOCK_ALIGNED_RATE);
      sat_even = 5;
      load_satellite(make_satellite(sat_even, 40));
      antennas[0] = new(tb_antenna::FIXED, 0);
      antennas[0].fixed_beat = '0;
      drops_expected = 1;
      beat_interval[0] = 1;
      beat_mode[0] = BEATS_EVERY;
      while (wcount(0) < 32'(lines(400))) wait_cycles(100);
      set_beats(BEATS_OFF);

      foreach (stops[i]) begin
        overload_trial(stops[i], worst);
        note($sformatf("stop after %0d cycles: largest backlog left %0d blocks", stops[i], worst));
      end
      reg_read(ADDR_DROPPED0, value);
      note($sformatf("%0d blocks dropped in all", value));
      expect_read(ADDR_LOST0, 0, "LOST0 after the overloads");
      expect_read(ADDR_ERROR, 0, "ERROR after the overloads");
      for (int ch = 0; ch < CHANNELS; ch++)
        if (bad_dumps[ch] != 0) fail($sformatf("channel %0d had %0d bad dumps", ch, bad_dumps[ch]));
    endtask

    // Loop updates with the gains and the parks written around them

    // code base of the loop updates, 0.22 chip a sample, with room for the loops on either side
    localparam bit [31:0] UPDATES_CODE_BASE = 32'h3800_0000;
    // delays of the gain writes in core cycles, every other one over the products of an update
    localparam int UPDATES_GAIN_DELAYS = 40;
    localparam int UPDATES_GAIN_STEP = 2;
    // cycles from the enable of engine 1's channels to the enable of the parked channel
    localparam int PARK_NEIGHBOUR_LEAD = 300;

    // Loop words 4 to 6 that the update of a dump gives from the words before it, with one set of
    // gains and bases
    function automatic void update_words(logic [63:0] beats [20], bit [63:0] prior [3],
                                         bit [63:0] staged, bit [31:0] set [9],
                                         output bit [63:0] updated [3]);
      bit [15:0] target = beats[0][31:16] + 16'd2;
      int prompt_i = int'($signed(beats[9][27:0]));
      int prompt_q = int'($signed(beats[9][59:32]));
      int early_i = int'($signed(beats[5][27:0]));
      int early_q = int'($signed(beats[5][59:32]));
      int late_i = int'($signed(beats[13][27:0]));
      int late_q = int'($signed(beats[13][59:32]));
      bit [15:0] pd;
      bit [15:0] fd;
      bit [31:0] pd_wide;
      bit [31:0] fd_wide;
      bit [31:0] i1;
      bit [31:0] i2;
      bit [31:0] aid;
      bit [31:0] nomega;
      bit [31:0] nrate;

      // discriminators
      pd = model.phase_disc(model.cordic(prompt_i, prompt_q));
      fd = pd - prior[1][15:0];
      pd_wide = {{16{pd[15]}}, pd};
      fd_wide = {{16{fd[15]}}, fd};

      // carrier filter and code loop
      i2 = prior[2][63:32] + model.mul(set[GAIN_K3], pd_wide) + model.mul(set[GAIN_F2], fd_wide);
      i1 = prior[2][31:0] + i2 + model.mul(set[GAIN_K2], pd_wide) + model.mul(set[GAIN_F1], fd_wide);
      aid = staged[47:32] == target ? staged[31:0] : prior[1][63:32];
      nomega = set[GAIN_CARRIER_BASE] + aid + i1 + model.mul(set[GAIN_K1], pd_wide);
      nrate = set[GAIN_CODE_BASE] + model.mul(set[GAIN_KCA], nomega - set[GAIN_CARRIER_BASE])
              + model.mul(set[GAIN_KD], model.dll(early_i, early_q, late_i, late_q));

      updated[0] = {nrate, nomega};
      updated[1] = {aid, target, pd};
      updated[2] = {i2, i1};
    endfunction

    function automatic bit same_words(bit [63:0] first [3], bit [63:0] second [3]);
      for (int i = 0; i < 3; i++) if (first[i] !== second[i]) return 0;
      return 1;
    endfunction

    // Every gain and base is written in turn, alternately with two values, 82 ns and a delay in
    // core cycles behind the first beat of a dump. The delay is stepped over the products of the
    // loop update of that dump, which has started by the first beat. The update must take one
    // value of each, the old or the new, so the loop words read back must equal the update with
    // the old value or the one with the new. When the block took the new value, the model takes
    // the same words, so that the later dumps are judged on the same rates.
    task automatic check_gains_during_updates(int ch, int delays, int step);
      string names [9] = '{"K1", "K2", "K3", "F1", "F2", "KD", "KCA", "CARRIER_BASE", "CODE_BASE"};
      bit [31:0] values [9][2] = '{
        '{32'h000F_1234, 32'hFFF0_EDCB},
        '{32'h0000_1234, 32'hFFFF_EDCC},
        '{32'h0000_1234, 32'hFFFF_EDCC},
        '{32'h0000_1234, 32'hFFFF_EDCC},
        '{32'h0000_1234, 32'hFFFF_EDCC},
        '{32'h0001_1234, 32'hFFFE_EDCC},
        '{32'h0000_1234, 32'hFFFF_EDCC},
        '{CARRIER_IF + 32'h0012_3456, CARRIER_IF - 32'h0012_3456},
        '{UPDATES_CODE_BASE + 32'h0001_2345, UPDATES_CODE_BASE - 32'h0001_2345}};
      int torn_total = 0;

      for (int r = 0; r < 9; r++) begin
        bit [15:0] addr = ADDR_K1 + 16'(r);
        int taken_old = 0;
        int taken_new = 0;
        int torn = 0;
        int writes = 0;
        int new_last = -1;
        int old_first = -1;

        for (int delay = 0; delay < delays; delay += step) begin
          bit [63:0] prior [3];
          bit [63:0] seen [3];
          bit [63:0] with_old [3];
          bit [63:0] with_new [3];
          bit [63:0] modelled [3];
          bit [31:0] old_set [9];
          bit [31:0] new_set [9];
          logic [63:0] beats [20];
          bit [31:0] value;
          int taken = dumps[ch];

          // write the gain behind the first beat of the next dump
          for (int i = 0; i < 3; i++) prior[i] = model.state_word(ch, 4 + i);
          old_set = gains;
          value = gains[r] == values[r][0] ? values[r][1] : values[r][0];
          new_set = gains;
          new_set[r] = value;
          wait_dump_start(ch);
          port_delay_from($realtime, delay);
          reg_write(addr, value);
          writes++;
          wait_dumps(ch, taken + 1, 2000, "gain written during an update");
          beats = dump_beat;
          if (beats[0][5:0] != 6'(ch)) fail($sformatf("last dump is of channel %0d", beats[0][5:0]));

          // read the loop words back once the update has ended
          wait_cycles(LOOP_SETTLE);
          for (int i = 0; i < 3; i++) read_pair(state_addr(ch, 4 + i, 0), seen[i]);
          update_words(beats, prior, model.state_word(ch, 7), old_set, with_old);
          update_words(beats, prior, model.state_word(ch, 7), new_set, with_new);
          for (int i = 0; i < 3; i++) modelled[i] = model.state_word(ch, 4 + i);
          if (!same_words(with_old, modelled))
            fail($sformatf("dump %0d: the testbench's update with the old gains is %h %h %h, the model's %h %h %h",
                           beats[0][31:16], with_old[0], with_old[1], with_old[2], modelled[0],
                           modelled[1], modelled[2]));

          if (same_words(seen, with_old)) begin
            taken_old++;
            if (old_first < 0) old_first = delay;
          end else if (same_words(seen, with_new)) begin
            taken_new++;
            new_last = delay;
            model.take_loop_words(ch, seen[0], seen[1], seen[2]);
          end else begin
            torn++;
            for (int i = 0; i < 3; i++)
              if (seen[i] !== with_old[i] && seen[i] !== with_new[i])
                fail($sformatf("%s written %h at delay %0d behind dump %0d: word %0d reads %h, the update gives %h with the old %s %h and %h with the new",
                               names[r], value, delay, beats[0][31:16], 4 + i, seen[i], with_old[i],
                               names[r], old_set[r], with_new[i]));
            // Keep the model on the block's rates, so that each later update is judged alone.
            model.take_loop_words(ch, seen[0], seen[1], seen[2]);
          end
        end
        note($sformatf("%s written at %0d delays: %0d updates took the new value, %0d the old, %0d neither",
                       names[r], writes, taken_new, taken_old, torn));
        if (taken_new > 0)
          note($sformatf("%s: the new value taken up to delay %0d, the old from delay %0d", names[r],
                         new_last, old_first));
        torn_total += torn;
      end
      if (torn_total != 0) fail($sformatf("%0d loop updates took a gain or base that was neither value", torn_total));
    endtask

    // Once a parked channel's ACTIVE bit is clear, only the port writes its words. A channel alone
    // on engine 0 starts with a backlog and its boundary 40 blocks in, and is parked at a delay
    // behind its enable that is stepped from first to last cycles around the first beat of its
    // dump, so from before its boundary block issues to past that beat. As soon as ACTIVE shows
    // it parked, software writes words 5, 4 and 6, and reads them back 1,500 cycles later. With
    // busy set, eight channels of engine 1 have their boundaries around the channel's, so that its
    // update waits behind theirs at the loop processor. The write counters stand throughout, so
    // that every trial repeats the same blocks.
    task automatic check_writes_after_park(int ch, bit busy, int first, int last, int step);
      bit [63:0] others = busy ? channel_mask(CHANNELS_PER_ENGINE, 8) : '0;
      bit [31:0] start = wcount(0) - 32'(TURN_BACKLOG + 100);
      string load = busy ? "loop processor busy" : "loop processor idle";
      tb_channel parked;
      tb_channel neighbours [$];
      realtime enabled_at;
      int dump_at;
      int with_dump = 0;
      int without_dump = 0;
      int overwritten = 0;
      int spoiled = 0;

      set_beats(BEATS_OFF);
      parked = new_channel(ch, sat_even, UPDATES_CODE_BASE, start);
      parked.boundary_at_first_wrap(1);
      parked.place_wrap(start + 32'd40, rng_range(1, LANES), rng());
      for (int i = 0; i < 8 && busy; i++) begin
        bit [31:0] other_start = wcount(1) - 32'(TURN_BACKLOG + 4 * i);
        tb_channel other = new_channel(CHANNELS_PER_ENGINE + i, sat_odd, UPDATES_CODE_BASE, other_start);
        other.boundary_at_first_wrap(1);
        other.place_wrap(other_start + 32'(2 + i), rng_range(1, LANES), rng());
        neighbours.push_back(other);
      end

      // time the dump from the enable, with no park
      start_park_trial(parked, neighbours, others, enabled_at);
      wait_dump_start(ch);
      dump_at = int'(($realtime - enabled_at) / period_ns);
      park_channels((64'h1 << ch) | others, 1);
      first = dump_at + first < 0 ? 0 : dump_at + first;
      last = dump_at + last;
      note($sformatf("%s: dump of channel %0d starts %0d cycles after its enable, parks swept from delay %0d to %0d in steps of %0d",
                     load, ch, dump_at, first, last, step));

      for (int delay = first; delay <= last; delay += step) begin
        bit [31:0] active;
        bit [31:0] written [6];
        bit [31:0] value;
        int order [3] = '{5, 4, 6};
        int earlier = dumps[ch];
        int polls = 0;
        int wrong = 0;

        // park the channel at the delay behind its enable
        start_park_trial(parked, neighbours, others, enabled_at);
        port_delay_from(enabled_at, delay);
        parking[ch] = 1;
        reg_write(ADDR_PARK_LO, 32'h1 << ch);

        // rewrite the loop words as soon as ACTIVE clears
        do begin
          reg_read(ADDR_ACTIVE_LO, active);
          polls++;
        end while (active[ch] && polls < 200);
        if (active[ch]) fail($sformatf("channel %0d still active after its park", ch));
        foreach (order[i])
          for (int half = 0; half < 2; half++) begin
            written[2 * i + half] = rng();
            reg_write(state_addr(ch, order[i], half), written[2 * i + half]);
          end

        // read them back later
        wait_cycles(1500);
        foreach (order[i])
          for (int half = 0; half < 2; half++) begin
            reg_read(state_addr(ch, order[i], half), value);
            if (value !== written[2 * i + half]) begin
              wrong++;
              fail($sformatf("%s, park at delay %0d: word %0d half %0d of channel %0d reads %h, written %h once ACTIVE was clear",
                             load, delay, order[i], half, ch, value, written[2 * i + half]));
            end
          end
        expect_read(ADDR_ERROR, 0, $sformatf("ERROR after the writes behind a park at delay %0d", delay));
        overwritten += wrong;
        if (wrong != 0) spoiled++;

        // retire the channels
        wait_dump_quiet(200);
        if (dumps[ch] > earlier) with_dump++;
        else without_dump++;
        model.park(ch);
        tracked[ch] = 0;
        parking[ch] = 0;
        if (busy) park_channels(others, 0);
      end
      note($sformatf("%s: %0d parks after the boundary block, %0d before it, %0d words overwritten behind %0d parks",
                     load, with_dump, without_dump, overwritten, spoiled));
      if (with_dump == 0 || without_dump == 0)
        fail($sformatf("%s: the parks do not span the boundary block", load));
    endtask

    // Raise the next port request at a fixed time behind start, 82 ns and a number of core cycles
    // on, whatever the phase of the port clock. The stretch of the port clock lands on its next
    // falling edge, so start must not lie before the last one. The 2 ns keep the port clock's
    // edges off the core clock's.
    task automatic port_delay_from(realtime start, int core_cycles);
      realtime next_fall = port_fell_at + port_period_ns;
      real delay_ns;
      int whole;
      if (next_fall <= $realtime) next_fall += port_period_ns;
      delay_ns = real'(core_cycles) * period_ns + 42.0 - real'(next_fall - start);
      whole = int'($floor(delay_ns / port_period_ns));
      port_stretch_ns = delay_ns - real'(whole) * port_period_ns;
      @(negedge port_clk);
      repeat (whole) @(negedge port_clk);
    endtask

    // Write the channel and its neighbours afresh, enable the neighbours, and then the channel.
    task automatic start_park_trial(tb_channel parked, tb_channel neighbours [$], bit [63:0] others,
                                    output realtime enabled_at);
      write_channel(parked, 1);
      foreach (neighbours[i]) write_channel(neighbours[i], 1);
      for (int ch = 0; ch < CHANNELS; ch++)
        if (others[ch] || ch == parked.ch) begin
          model.enable(ch);
          tracked[ch] = 1;
        end
      if (others != 0) begin
        reg_write(ADDR_ENABLE_LO, others[31:0]);
        port_delay_from($realtime, PARK_NEIGHBOUR_LEAD);
      end
      reg_write(ADDR_ENABLE_LO, 32'h1 << parked.ch);
      enabled_at = $realtime;
    endtask

    // Gains written during loop updates, and loop words written once a park is complete
    task automatic check_loop_updates();
      int ch = 0;
      tb_channel chan;
      bit [31:0] start;

      start_part("loop updates");
      write_gains(UPDATES_CODE_BASE);
      reg_write(ADDR_K1, 32'h000F_0000);
      sat_even = 7;
      sat_odd = 12;
      load_satellite(make_satellite(sat_even, 10));
      load_satellite(make_satellite(sat_odd, 27));
      antennas[0] = new(tb_antenna::RANDOM, 0);
      antennas[1] = new(tb_antenna::RANDOM, 0);
      set_beats(BEATS_EVERY, 1);
      while (wcount(0) < 32'(lines(100))) wait_cycles(50);

      // one channel on engine 0, a beat in every cycle, integrations of one period
      start = wcount(0) - 32'(lines(50));
      chan = new_channel(ch, sat_even, UPDATES_CODE_BASE, start);
      chan.boundary_at_first_wrap(1);
      chan.place_wrap(start + 32'(lines(20)), LANES, rng());
      write_channel(chan, 1);
      enable_channels(64'h1 << ch, '0, 0);
      wait_dumps(ch, dumps[ch] + 2, lines(20000), "first updates");
      note("channel tracking, gains written behind its dumps");
      check_gains_during_updates(ch, UPDATES_GAIN_DELAYS, UPDATES_GAIN_STEP);
      park_channels(64'h1 << ch, 1);

      note("loop words written as soon as a park is complete");
      // Parks at every cycle around the boundary block with the loop processor idle, where the
      // exposed window is a few cycles wide, and coarser when busy, where it spans the dump.
      check_writes_after_park(2, 0, -44, -24, 1);
      check_writes_after_park(2, 1, -52, 12, 4);
      expect_counters_clear("updates");
      for (int c = 0; c < CHANNELS; c++)
        if (bad_dumps[c] != 0) fail($sformatf("channel %0d had %0d bad dumps", c, bad_dumps[c]));
    endtask

    // Core resets across port accesses

    // K1 writes acknowledged just before rst_n fell that hold after the reset
    int writes_again;
    int acks_after_reset;

    // Two accesses with no gap between them, and rst_n falling delay_ns behind the request of
    // the second. An access in flight as rst_n falls is carried out once the core reset ends, a
    // write possibly twice, and is acknowledged. The kinds are a memory write behind another, a
    // memory read behind another, a write of K1 behind a read of ID, and a write of a state word
    // behind a read of it. The second request rises as soon as port_ack falls, while the core's
    // acknowledge of the first may still be crossing, so the sweep starts in the cycles in which
    // the port waits for it. Outcome counts the trials by the handshake as rst_n fell: request
    // held and no acknowledge, acknowledged up to four port cycles before, or earlier.
    task automatic reset_in_access(int kind, real delay_ns, ref int outcome [3]);
      bit [15:0] lead_addr = kind == 2 ? ADDR_ID : kind == 3 ? state_addr(CHANNELS - 1, 7, 0) :
                             memory_addr(MEM_DATA, 5, 7, 0);
      bit [15:0] addr = kind == 2 ? ADDR_K1 : kind == 3 ? state_addr(CHANNELS - 1, 7, 0) :
                        memory_addr(MEM_DATA, 5, 8, 1);
      bit lead_write = kind == 0;
      bit write = kind != 1;
      bit [31:0] lead_value = rng();
      bit [31:0] value = rng();
      bit [31:0] lead_rdata;
      bit [31:0] rdata;
      bit [31:0] seen;
      bit lead_done;
      bit done;
      bit in_flight;
      bit recent;
      realtime requested;
      realtime fallen;
      realtime risen;
      int served = jobs_served;
      string names [4] = '{"memory write", "memory read", "write of K1", "state word write"};
      string states [3] = '{"in flight", "just acknowledged", "acknowledged earlier"};
      string what = $sformatf("rst_n %0.1f ns behind the request of a %s", delay_ns, names[kind]);

      fork
        begin
          port_access(lead_write, lead_addr, lead_value, lead_rdata, lead_done);
          port_access(write, addr, value, rdata, done);
        end
        begin
          wait (jobs_served == served + 1 && port_req === 1'b1);
          requested = $realtime;
          #(delay_ns);
          in_flight = port_req === 1'b1 && port_ack !== 1'b1;
          recent = !in_flight && port_ack_rose_at > requested
                   && $realtime - port_ack_rose_at <= 4.0 * port_period_ns;
          set_beats(BEATS_OFF);
          rst_n = 1'b0;
          fallen = $realtime;
          restart_scoreboard();
          repeat (16) @(posedge port_clk);
          #7;
          rst_n = 1'b1;
          risen = $realtime;
        end
      join
      outcome[in_flight ? 0 : recent ? 1 : 2]++;
      if (in_flight && port_ack_rose_at > fallen && port_ack_rose_at < risen) acks_after_reset++;
      if (lead_done && lead_write) record_write(lead_addr, lead_value);

      // the access was acknowledged and has taken effect
      if (!done) begin
        fail($sformatf("%s: no acknowledge", what));
        pulse_reset(0, 1, 16);
        return;
      end
      if (kind == 1 && lead_rdata !== memory_image[lead_addr])
        fail($sformatf("%s: the first read returned %h, expected %h", what, lead_rdata,
                       memory_image[lead_addr]));
      if (kind == 1 && rdata !== memory_image[addr])
        fail($sformatf("%s: read returned %h, expected %h", what, rdata, memory_image[addr]));
      if (kind == 0) expect_read(lead_addr, lead_value, {what, ": first word"});
      if (kind == 0 || kind == 3) begin
        record_write(addr, value);
        expect_read(addr, value, {what, ": word written"});
      end
      if (kind == 2) begin
        bit right;
        reg_read(ADDR_K1, seen);
        // The reset clears a write acknowledged before it, but the port may carry out again a
        // write acknowledged shortly before, which four port cycles bound.
        if (in_flight) right = seen === value;
        else if (recent) right = seen === value || seen === 0;
        else right = seen === 0;
        if (!right)
          fail($sformatf("%s: K1 reads %h after the reset, written %h, %s as rst_n fell", what,
                         seen, value, states[in_flight ? 0 : recent ? 1 : 2]));
        if (seen === value) record_write(ADDR_K1, value);
        if (recent && seen === value) writes_again++;
      end

      // the next access works
      value = rng();
      reg_write(ADDR_K1 + 1, value);
      expect_read(ADDR_K1 + 1, value, {what, ": K2 written next"});
      expect_read(ADDR_ID, ID_VALUE, {what, ": ID read next"});
    endtask

    // A port write or read of a code, overlay or symbol word, with rst_n falling just before, or
    // just after, a rising clk edge that is stepped over every cycle of the access. The access is
    // carried out after the reset, and no other word of the code memories may change, which the
    // read back of every word written at the end of the run shows. Each write gives its word a
    // value that names the trial.
    task automatic reset_in_code_access(int mem, bit write, int cycles, bit before_edge, int trial);
      bit [15:0] addr = memory_addr(mem, 1 + trial % 15, (trial / 15) % 32, trial % 2);
      bit [31:0] value = {16'(trial), 16'(rng())};
      bit [31:0] rdata;
      bit done;
      int served;

      // give a word that is read a known value first, since the memories power up unknown
      if (!write && !memory_written[addr]) reg_write(addr, rng());
      served = jobs_served;

      fork
        port_access(write, addr, value, rdata, done);
        begin
          wait (jobs_served == served && port_req === 1'b1);
          repeat (cycles) @(posedge clk);
          if (before_edge) begin
            @(negedge clk);
            #(period_ns / 2.0 - 0.5);
          end else begin
            @(posedge clk);
            #0.5;
          end
          if (|probe_code_grant) meetings_reset_code++;
          set_beats(BEATS_OFF);
          rst_n = 1'b0;
          restart_scoreboard();
          repeat (16) @(posedge port_clk);
          #7;
          rst_n = 1'b1;
        end
      join
      if (!done) begin
        fail($sformatf("code memory %s at %h, rst_n at cycle %0d: no acknowledge",
                       write ? "write" : "read", addr, cycles));
        pulse_reset(0, 1, 16);
        return;
      end
      if (write) begin
        record_write(addr, value);
        expect_read(addr, value, $sformatf("code word written with rst_n at cycle %0d", cycles));
      end else if (rdata !== memory_image[addr]) begin
        fail($sformatf("code memory read at %h with rst_n at cycle %0d returned %h, expected %h",
                       addr, cycles, rdata, memory_image[addr]));
      end
    endtask

    // step of the resets over a port access, which meets every 5 ns phase of the port cycle once
    // in three cycles
    localparam real RESET_ACCESS_STEP_NS = 15.0;

    // reset_access: core resets in every phase of port accesses, and around the grant of code
    // memory accesses
    task automatic run_reset_access();
      string kinds [4] = '{"memory writes", "memory reads", "K1 writes", "state word writes"};
      int outcome [3];
      int length;
      int access_cycles;
      longint started;
      int trial = 0;
      int words = 0;

      power_up();

      // Fill satellite 0 of every code memory, whose words the engines address in reset, and every
      // seventh word besides, each of its own value. The sweeps write and read satellites 1 to 15.
      for (int addr = 0; addr < 16'h1000; addr++)
        if ((addr / 64) % 16 == 0 || addr % 7 == 0) begin
          reg_write(16'(addr), rng());
          words++;
        end
      note($sformatf("%0d code memory words filled", words));

      // time an access in port cycles, and in core cycles from the request
      reg_write(memory_addr(MEM_DATA, 5, 8, 1), rng());
      length = port_cycles_last;
      started = 0;
      fork
        reg_write(memory_addr(MEM_PILOT, 3, 3, 0), rng());
        begin
          wait (port_req === 1'b1);
          started = cycle;
          wait (port_ack === 1'b1);
          access_cycles = int'(cycle - started);
        end
      join
      note($sformatf("an access takes %0d port cycles, %0d core cycles to its acknowledge", length,
                     access_cycles));

      // rst_n in every phase of a port access behind another
      writes_again = 0;
      for (int kind = 0; kind < 4; kind++) begin
        outcome = '{0, 0, 0};
        for (real delay_ns = 2.0; delay_ns < 2.0 + real'(length + 8) * port_period_ns;
             delay_ns += RESET_ACCESS_STEP_NS)
          reset_in_access(kind, delay_ns, outcome);
        note($sformatf("%s: rst_n fell %0d times with the request in flight, %0d times up to four port cycles behind its acknowledge, %0d times later",
                       kinds[kind], outcome[0], outcome[1], outcome[2]));
        if (outcome[0] == 0 || outcome[1] == 0 || outcome[2] == 0)
          fail($sformatf("%s: the resets do not span the access", kinds[kind]));
      end

      note($sformatf("%0d K1 writes acknowledged just before rst_n fell were carried out again", writes_again));

      // K1 writes again, with the host holding port_req for long after port_ack, so that the port
      // stays in its last state through the reset. A write whose acknowledge reached the host
      // after rst_n fell must still be carried out after the reset.
      acks_after_reset = 0;
      port_hold_cycles = 24;
      outcome = '{0, 0, 0};
      for (real delay_ns = 2.0; delay_ns < 2.0 + real'(length + 8) * port_period_ns;
           delay_ns += RESET_ACCESS_STEP_NS)
        reset_in_access(2, delay_ns, outcome);
      port_hold_cycles = 0;
      note($sformatf("K1 writes with port_req held: rst_n fell %0d times with the request in flight, %0d of them acknowledged during the reset",
                     outcome[0], acks_after_reset));
      if (acks_after_reset == 0)
        fail("K1 writes with port_req held: no acknowledge reached the host during a core reset");

      // rst_n around the grant of a code memory access
      meetings_reset_code = 0;
      for (int mem = MEM_PILOT; mem <= MEM_SYMBOL; mem++) begin
        for (int write = 1; write >= 0; write--)
          for (int cycles = 0; cycles <= access_cycles + 5; cycles++)
            for (int before_edge = 1; before_edge >= 0; before_edge--) begin
              reset_in_code_access(mem, 1'(write), cycles, 1'(before_edge), trial);
              trial++;
            end
        note($sformatf("code memory %0d: rst_n swept over %0d cycles of its writes and reads", mem,
                       access_cycles + 6));
      end
      report_meetings("core reset in the grant of a code memory access", meetings_reset_code);

      // every word written kept its contents
      words = 0;
      for (int addr = 0; addr < 16'h1000; addr++)
        if (memory_written[addr]) begin
          expect_read(16'(addr), memory_image[addr], "code memory after the resets");
          words++;
        end
      note($sformatf("%0d code memory words read back", words));
      check_reset_values("after the resets", 0);
    endtask

  endclass

  tb_sequences sequences;

  // Hold the design's assertions off until the core has taken the first reset
  logic design_checks_armed = 1'b0;

  initial begin
    $assertoff;
    wait (design_checks_armed);
    $asserton;
  end

  // Run

  initial begin
    int port_phase_ps;
    longint watchdog_cycles;

    $timeformat(-6, 3, " us", 12);
    clk = 1'b0;
    port_clk = 1'b0;
    ant0_valid = 1'b0;
    ant0_data = '0;
    ant1_valid = 1'b0;
    ant1_data = '0;
    dump_tready = 1'b1;
    port_req = 1'b0;
    port_write = 1'b0;
    port_addr = '0;
    port_wdata = '0;
    errors = 0;
    cycle = 0;
    dumps_total = 0;
    cut_dumps = 0;
    mismatch_prints = 0;
    no_dumps_expected = 0;
    drops_expected = 0;
    monitor_armed = 0;
    port_armed = 0;
    port_gap_max = 0;
    port_stretch_ns = 0.0;
    probe_channel = 0;
    probe_enable_class = ENABLE_NOT_TAKEN;
    meetings_enable_parking = 0;
    meetings_refused_clear = 0;
    meetings_code_write = 0;
    meetings_word7_loop = 0;
    meetings_forward_span = 0;
    meetings_park_wait = 0;
    meetings_release_save = 0;
    meetings_queued_pair = 0;
    meetings_reset_dump = 0;
    meetings_stale_count = 0;
    park_wait_first = -1;
    park_wait_last = -1;
    foreach (last_beat_at[i]) last_beat_at[i] = 0;
    port_cycles_last = 0;
    port_latency_max = 0;
    jobs_issued = 0;
    jobs_served = 0;
    port_ack_seen = 0;
    port_req_seen = 0;
    dump_index = 0;
    dump_starts = 0;
    dump_start_channel = 0;
    dump_stalled = 0;
    dump_quiet = 0;
    ready_mode = READY_HIGH;
    ready_percent = 50;
    lost_dumps = '{0, 0};
    for (int a = 0; a < 2; a++) begin
      beat_mode[a] = BEATS_OFF;
      beat_interval[a] = 1;
      beat_phase[a] = 0;
      beats[a] = 0;
      beat_limit[a] = -1;
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      tracked[ch] = 0;
      parking[ch] = 0;
      dumps[ch] = 0;
      bad_dumps[ch] = 0;
      largest_tap[ch] = 0;
      last_sequence[ch] = 0;
    end
    for (int addr = 0; addr < 4096; addr++) memory_written[addr] = 0;
    for (int i = 0; i < 9; i++) gains[i] = 0;
    for (int s = 0; s < 16; s++) overlay_lengths[s] = 0;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.0;
    if (!$value$plusargs("port_period_ns=%f", port_period_ns)) port_period_ns = 40.0;
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    rng_seed(seed);
    port_phase_ps = rng_range(1000, 39000);
    model = new();
    sequences = new();
    $display("BENCH START test=%s seed=%0d period_ns=%0.3f port_period_ns=%0.3f", test, seed,
             period_ns, port_period_ns);

    // clocks, cycle count and watchdog
    case (test)
      "long": watchdog_cycles = lines(450000);
      "park": watchdog_cycles = lines(600000);
      "single", "reset_access": watchdog_cycles = 4_000_000;
      default: watchdog_cycles = lines(250000);
    endcase
    fork
      forever #(period_ns / 2.0) clk = clock_stopped ? 1'b0 : ~clk;
      serve_port();
      begin
        #(real'(port_phase_ps) / 1000.0);
        forever begin
          #(port_period_ns / 2.0);
          port_clk = ~port_clk;
          if (!port_clk && port_stretch_ns > 0.0) begin
            #(port_stretch_ns);
            port_stretch_ns = 0.0;
          end
        end
      end
      forever begin
        @(posedge clk);
        cycle++;
        if (cycle >= watchdog_cycles || errors > 200) begin
          fail(cycle >= watchdog_cycles ? "watchdog expired" : "too many failures");
          sequences.finish_run();
        end
      end
    join_none

    case (test)
      "workload": sequences.run_workload();
      "idle": sequences.run_idle();
      "turns": sequences.run_turns();
      "single": sequences.run_single();
      "staged": sequences.run_staged();
      "backpressure": sequences.run_backpressure();
      "park": sequences.run_park();
      "long": sequences.run_long();
      "resets": sequences.run_resets();
      "reset_access": sequences.run_reset_access();
      default: fail($sformatf("unknown test %s", test));
    endcase
    sequences.finish_run();
  end

endmodule
