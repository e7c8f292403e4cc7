// Ajuga-TRK reference model

// Channels and antennas come in as int and only their low bits are used, so the unused
// bit warnings are turned off for this file.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */

package ajuga_model_pkg;

  typedef logic [63:0] dump_beats_t [20];

  // sizing parameter of the block, 8 or 16 samples a block
  localparam int LANES = 8;

  // channels, positions and sample counts that follow from LANES
  localparam int CHANNELS_PER_ENGINE = 2 * LANES;
  localparam int CHANNELS = 4 * LANES;
  localparam int POSITIONS = LANES + 14;
  localparam int BEATS_PER_BLOCK = LANES / 4;
  localparam int BLOCKS_PER_LINE = 16 / LANES;

  // Scheduler limits in blocks scale with 16 / LANES, so that each keeps its time.
  localparam int TURN_BACKLOG = 512 / LANES;
  localparam int START_BACKLOG_MAX = 6144 / LANES;

  // channel slots of the state memory map, whatever LANES is
  localparam int STATE_SLOTS = 64;

  // code phase of one primary period, 2046 chips in units of 2^-32 chip
  localparam longint PERIOD = 64'd2046 << 32;

  // sample history per antenna
  localparam longint RING_BEATS = 64'd1 << 20;

  // gain registers, in address order from 0x2010
  localparam int GAIN_K1 = 0;
  localparam int GAIN_K2 = 1;
  localparam int GAIN_K3 = 2;
  localparam int GAIN_F1 = 3;
  localparam int GAIN_F2 = 4;
  localparam int GAIN_KD = 5;
  localparam int GAIN_KCA = 6;
  localparam int GAIN_CARRIER_BASE = 7;
  localparam int GAIN_CODE_BASE = 8;
  localparam int GAINS = 9;

  // tap order in a dump: pilot delay -7 to +7, then data early, prompt, late
  localparam int TAPS = 18;
  localparam int PILOT_EARLY = 3;
  localparam int PILOT_PROMPT = 7;
  localparam int PILOT_LATE = 11;

  localparam int CARRIER_COS [16] = '{7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1, 1, 4, 6, 7};
  localparam int CARRIER_SIN [16] = '{1, 4, 6, 7, 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1};

  localparam bit [31:0] CORDIC_ANGLE [16] = '{
    32'd536870912, 32'd316933406, 32'd167458907, 32'd85004756,
    32'd42667331, 32'd21354465, 32'd10679838, 32'd5340245,
    32'd2670163, 32'd1335087, 32'd667544, 32'd333772,
    32'd166886, 32'd83443, 32'd41722, 32'd20861
  };

  typedef struct packed {
    bit [31:0] wcount1;
    bit [31:0] wcount0;
    bit [GAINS-1:0][31:0] value;
  } gain_set_t;

  class ajuga_model;

    // register port image
    local bit [63:0] code_word [4][16][32];
    local bit [10:0] overlay_length [16];
    local bit [63:0] state_image [STATE_SLOTS][8];
    local gain_set_t gain_history [$];

    // samples
    local bit [31:0] ring [2][RING_BEATS];
    local longint beats_given [2];

    // wiped sample by carrier index and sample byte
    local int wipe_i [16][256];
    local int wipe_q [16][256];

    // engine copy of each channel
    local bit running [CHANNELS];
    local bit first_boundary [CHANNELS];
    local bit [31:0] theta [CHANNELS];
    local bit [31:0] omega [CHANNELS];
    local longint phase [CHANNELS];
    local bit [31:0] rate [CHANNELS];
    local int ovl [CHANNELS];
    local int sym [CHANNELS];
    local int sper [CHANNELS];
    local int iper [CHANNELS];
    local int len [CHANNELS];
    local bit [15:0] k [CHANNELS];
    local bit [31:0] block [CHANNELS];
    local int acc_i [CHANNELS][TAPS];
    local int acc_q [CHANNELS][TAPS];

    // satellite tables copied at enable: pilot, data, overlay, symbols
    local bit [63:0] table_word [CHANNELS][4][32];
    local int table_overlay_length [CHANNELS];

    // word 7 and gain writes seen while enabled
    local bit [63:0] stage_base [CHANNELS];
    local bit [31:0] stage_wcount [CHANNELS][$];
    local bit [63:0] stage_value [CHANNELS][$];
    local int gain_floor [CHANNELS];

    function new();
      gain_set_t reset_gains;

      // A block must be a whole number of 8-sample buffer words within one 16-sample line.
      if (LANES != 8 && LANES != 16) $fatal(1, "ajuga_model: LANES is %0d, not 8 or 16", LANES);

      // fill wipe tables
      for (int h = 0; h < 16; h++) begin
        for (int s = 0; s < 256; s++) begin
          int i_part = s >= 128 ? (s >> 4) - 16 : s >> 4;
          int q_part = (s & 15) >= 8 ? (s & 15) - 16 : s & 15;
          wipe_i[h][s] = i_part * CARRIER_COS[h] + q_part * CARRIER_SIN[h];
          wipe_q[h][s] = q_part * CARRIER_COS[h] - i_part * CARRIER_SIN[h];
        end
      end

      // registers start at their reset values
      reset_gains = '0;
      gain_history.push_back(reset_gains);
      beats_given = '{0, 0};
    endfunction

    // Register port

    function void port_write(logic [15:0] addr, logic [31:0] data, logic [31:0] wcount0,
                             logic [31:0] wcount1);
      bit [15:0] a = addr;
      bit [31:0] d = data;

      // code, overlay and symbol memories
      if (a < 16'h1000) begin
        if (a[0]) code_word[a[11:10]][a[9:6]][a[5:1]][63:32] = d;
        else code_word[a[11:10]][a[9:6]][a[5:1]][31:0] = d;
        return;
      end

      // channel state
      if (a < 16'h1400) begin
        int ch = int'(a[9:4]);
        int word = int'(a[3:1]);
        bit engaged = ch < CHANNELS && running[ch];
        if (engaged && word != 7) return;
        if (a[0]) state_image[ch][word][63:32] = d;
        else state_image[ch][word][31:0] = d;
        if (engaged) begin
          stage_wcount[ch].push_back(ch < CHANNELS_PER_ENGINE ? wcount0 : wcount1);
          stage_value[ch].push_back(state_image[ch][7]);
        end
        return;
      end

      // loop gains and bases
      if (a >= 16'h2010 && a <= 16'h2018) begin
        gain_set_t set = gain_history[gain_history.size() - 1];
        set.value[a - 16'h2010] = d;
        set.wcount0 = wcount0;
        set.wcount1 = wcount1;
        gain_history.push_back(set);
        return;
      end

      // overlay lengths
      if (a >= 16'h2020 && a <= 16'h202F) overlay_length[a[3:0]] = d[10:0];
    endfunction

    // Samples

    function void beat(int a, logic [31:0] data);
      ring[a][int'(beats_given[a] % RING_BEATS)] = data;
      beats_given[a]++;
    endfunction

    // Enable and park

    function void enable(int ch);
      bit [63:0] w2;
      int sat;

      if (ch >= CHANNELS) begin
        $warning("ajuga_model: channel %0d does not exist with %0d lanes", ch, LANES);
        return;
      end
      if (running[ch]) return;
      w2 = state_image[ch][2];
      theta[ch] = state_image[ch][0][31:0];
      omega[ch] = state_image[ch][0][63:32];
      phase[ch] = (longint'(w2[10:0]) << 32) + longint'(state_image[ch][1][31:0]);
      rate[ch] = state_image[ch][1][63:32];
      ovl[ch] = int'(w2[21:11]);
      sym[ch] = int'(w2[32:22]);
      sper[ch] = int'(w2[35:33]);
      iper[ch] = int'(w2[41:36]);
      len[ch] = int'(w2[47:42]);
      k[ch] = w2[63:48];
      block[ch] = state_image[ch][3][31:0];
      if ($signed(block[ch]) < 0)
        $fatal(1, "ajuga_model: channel %0d starts at block %0d, before the first sample since reset",
               ch, $signed(block[ch]));
      for (int t = 0; t < TAPS; t++) begin
        acc_i[ch][t] = 0;
        acc_q[ch][t] = 0;
      end

      // copy the satellite's tables, which must not change while it is in use
      sat = int'(state_image[ch][7][57:54]);
      for (int m = 0; m < 4; m++)
        for (int w = 0; w < 32; w++) table_word[ch][m][w] = code_word[m][sat][w];
      table_overlay_length[ch] = int'(overlay_length[sat]);

      // writes before the enable apply from the start block on
      stage_base[ch] = state_image[ch][7];
      stage_wcount[ch].delete();
      stage_value[ch].delete();
      gain_floor[ch] = gain_history.size() - 1;

      if (w2[10:0] >= 11'd2046 || w2[35:33] > 3'd4 || rate[ch] == 0)
        $warning("ajuga_model: channel %0d enabled with chip, sper or rate out of range", ch);
      if (table_overlay_length[ch] < 1 || ovl[ch] >= table_overlay_length[ch])
        $warning("ajuga_model: channel %0d enabled with overlay length %0d and ovl %0d", ch,
                 table_overlay_length[ch], ovl[ch]);

      running[ch] = 1;
      first_boundary[ch] = 1;
    endfunction

    function void park(int ch);
      if (ch >= CHANNELS || !running[ch]) return;
      running[ch] = 0;
      for (int word = 0; word < 4; word++) state_image[ch][word] = engine_word(ch, word);
    endfunction

    // State words

    // Words 0 to 3 are the state after the last dump's boundary block, also after a park,
    // because the block at which the engine stops depends on timing.
    function logic [63:0] state_word(int ch, int word);
      if (ch < CHANNELS && running[ch] && word < 4) return engine_word(ch, word);
      return state_image[ch][word];
    endfunction

    // A gain written after a boundary may still reach that boundary's update in the block. The
    // testbench then gives the loop words of the update as the block took it, so that the later
    // dumps of the channel follow the same rates.
    function void take_loop_words(int ch, bit [63:0] word4, bit [63:0] word5, bit [63:0] word6);
      state_image[ch][4] = word4;
      state_image[ch][5] = word5;
      state_image[ch][6] = word6;
    endfunction

    local function bit [63:0] engine_word(int ch, int word);
      case (word)
        0: return {omega[ch], theta[ch]};
        1: return {rate[ch], phase[ch][31:0]};
        2: return {k[ch], 6'(len[ch]), 6'(iper[ch]), 3'(sper[ch]), 11'(sym[ch]), 11'(ovl[ch]),
                   phase[ch][42:32]};
        3: return {state_image[ch][3][63:32], block[ch]};
        default: return state_image[ch][word];
      endcase
    endfunction

    // Dumps

    function bit next_dump(int ch, output dump_beats_t beats);
      int a = ch / CHANNELS_PER_ENGINE;
      int wraps;
      longint to_boundary;
      longint lanes_to_boundary;
      bit [31:0] last_block;

      for (int i = 0; i < 20; i++) beats[i] = '0;
      if (ch >= CHANNELS || !running[ch] || rate[ch] == 0) return 0;

      // find the block holding the boundary
      wraps = ((len[ch] - 1 - iper[ch]) & 63) + 1;
      to_boundary = longint'(wraps) * PERIOD - phase[ch];
      lanes_to_boundary = (to_boundary + longint'(rate[ch]) - 1) / longint'(rate[ch]);
      last_block = block[ch] + 32'((lanes_to_boundary - 1) / LANES);
      if (longint'(last_block) >= beats_given[a] / longint'(BEATS_PER_BLOCK)) return 0;
      if (longint'(block[ch]) < (beats_given[a] - RING_BEATS) / longint'(BEATS_PER_BLOCK))
        $fatal(1, "ajuga_model: samples of channel %0d at block %0d are no longer held", ch,
               block[ch]);

      // correlate up to the boundary block
      for (bit [31:0] n = block[ch]; n != last_block; n++) run_block(ch, n);
      end_integration(ch, last_block, beats);
      return 1;
    endfunction

    local function void run_block(int ch, bit [31:0] n);
      correlate(ch, n, theta[ch], omega[ch], phase[ch], rate[ch], ovl[ch], sym[ch], sper[ch], 0,
                LANES - 1);
      theta[ch] += omega[ch] * LANES;
      phase[ch] += longint'(rate[ch]) * LANES;
      if (phase[ch] >= PERIOD) begin
        if (((iper[ch] + 1) & 63) == len[ch])
          $fatal(1, "ajuga_model: channel %0d passed a boundary in block %0d", ch, n);
        phase[ch] -= PERIOD;
        step_period(ch);
        iper[ch] = (iper[ch] + 1) & 63;
      end
      block[ch] = n + 1;
    endfunction

    local function void end_integration(int ch, bit [31:0] n, output dump_beats_t beats);
      int wrap_lane;
      bit [31:0] theta_b;
      longint phase_b;
      bit [15:0] ended;
      bit [63:0] staged;

      wrap_lane = int'((PERIOD - phase[ch] + longint'(rate[ch]) - 1) / longint'(rate[ch]));
      if (wrap_lane < 1 || wrap_lane > LANES || ((iper[ch] + 1) & 63) != len[ch])
        $fatal(1, "ajuga_model: channel %0d has no boundary in block %0d", ch, n);

      // first cycle completes the integration
      correlate(ch, n, theta[ch], omega[ch], phase[ch], rate[ch], ovl[ch], sym[ch], sper[ch], 0,
                wrap_lane - 1);
      theta_b = theta[ch] + omega[ch] * 32'(wrap_lane);
      phase_b = phase[ch] + longint'(rate[ch]) * longint'(wrap_lane) - PERIOD;
      ended = k[ch];

      // build the dump
      beats[0] = {n * LANES + 32'(wrap_lane), ended, 10'd0, 6'(ch)};
      beats[1] = {phase_b[31:0], theta_b};
      for (int t = 0; t < TAPS; t++)
        beats[2 + t] = {{4{acc_q[ch][t][27]}}, acc_q[ch][t][27:0], {4{acc_i[ch][t][27]}},
                        acc_i[ch][t][27:0]};

      // move to the boundary
      theta[ch] = theta_b;
      phase[ch] = phase_b;
      step_period(ch);
      iper[ch] = 0;
      k[ch] = ended + 1;

      // switch rates and take the staged length
      staged = staged_word(ch, n);
      if (!first_boundary[ch]) begin
        if (state_image[ch][5][31:16] != k[ch])
          $fatal(1, "ajuga_model: channel %0d has rates tagged %0d at the start of %0d", ch,
                 state_image[ch][5][31:16], k[ch]);
        omega[ch] = state_image[ch][4][31:0];
        rate[ch] = state_image[ch][4][63:32];
      end
      first_boundary[ch] = 0;
      if (staged[53:48] != 0 && staged[47:32] == k[ch]) len[ch] = int'(staged[53:48]);

      loop_update(ch, n, ended, staged);

      // second cycle starts the next integration from the virtual start state
      for (int t = 0; t < TAPS; t++) begin
        acc_i[ch][t] = 0;
        acc_q[ch][t] = 0;
      end
      if (wrap_lane < LANES)
        correlate(ch, n, theta_b - omega[ch] * 32'(wrap_lane), omega[ch],
                  phase_b - longint'(rate[ch]) * longint'(wrap_lane), rate[ch], ovl[ch],
                  sym[ch], sper[ch], wrap_lane, LANES - 1);
      theta[ch] = theta_b + omega[ch] * 32'(LANES - wrap_lane);
      phase[ch] = phase_b + longint'(rate[ch]) * (longint'(LANES) - longint'(wrap_lane));
      block[ch] = n + 1;
    endfunction

    local function void step_period(int ch);
      ovl[ch] = ovl[ch] + 1 == table_overlay_length[ch] ? 0 : (ovl[ch] + 1) & 2047;
      if (sper[ch] == 4) begin
        sper[ch] = 0;
        sym[ch] = (sym[ch] + 1) & 2047;
      end else begin
        sper[ch] = (sper[ch] + 1) & 7;
      end
    endfunction

    // Correlation of lanes first to last of block n from the given state
    local function void correlate(int ch, bit [31:0] n, bit [31:0] theta_s, bit [31:0] omega_s,
                                  longint phase_s, bit [31:0] rate_s, int ovl_s, int sym_s,
                                  int sper_s, int first, int last);
      int a = ch / CHANNELS_PER_ENGINE;
      int length = table_overlay_length[ch];
      bit [POSITIONS-1:0] pilot_bits;
      bit [POSITIONS-1:0] data_bits;
      int wiped_i [LANES];
      int wiped_q [LANES];
      bit [31:0] samples [BEATS_PER_BLOCK];
      longint base;

      // replica bits at positions -7 to LANES + 6
      for (int p = -7; p <= LANES + 6; p++) begin
        longint position = phase_s + longint'(p) * longint'(rate_s);
        int epoch = 0;
        int chip;
        int bit_index;
        int symbol;
        int turn;
        if (position >= PERIOD) begin
          epoch = 1;
          position -= PERIOD;
        end else if (position < 0) begin
          epoch = -1;
          position += PERIOD;
        end
        chip = int'(position >>> 32);
        bit_index = ovl_s + epoch;
        if (bit_index >= length) bit_index -= length;
        else if (bit_index < 0) bit_index += length;
        bit_index &= 2047;
        turn = sper_s + epoch;
        symbol = turn == 5 ? sym_s + 1 : turn == -1 ? sym_s - 1 : sym_s;
        symbol &= 2047;
        pilot_bits[p + 7] = table_word[ch][0][chip >> 6][chip & 63]
                            ^ table_word[ch][2][bit_index >> 6][bit_index & 63];
        data_bits[p + 7] = table_word[ch][1][chip >> 6][chip & 63]
                           ^ table_word[ch][3][symbol >> 6][symbol & 63];
      end

      // wipe the carrier
      base = longint'(n) * BEATS_PER_BLOCK;
      for (int b = 0; b < BEATS_PER_BLOCK; b++) samples[b] = ring[a][int'((base + longint'(b)) % RING_BEATS)];
      for (int l = first; l <= last; l++) begin
        bit [31:0] carrier = theta_s + omega_s * 32'(l);
        bit [7:0] sample = samples[l >> 2][8 * (l & 3) +: 8];
        wiped_i[l] = wipe_i[carrier[31:28]][sample];
        wiped_q[l] = wipe_q[carrier[31:28]][sample];
      end

      // pilot taps, position l - d for delay d = t - 7
      for (int t = 0; t < 15; t++) begin
        int sum_i = 0;
        int sum_q = 0;
        for (int l = first; l <= last; l++) begin
          if (pilot_bits[l - t + 14]) begin
            sum_i -= wiped_i[l];
            sum_q -= wiped_q[l];
          end else begin
            sum_i += wiped_i[l];
            sum_q += wiped_q[l];
          end
        end
        acc_i[ch][t] += sum_i;
        acc_q[ch][t] += sum_q;
      end

      // data early, prompt and late at delays -4, 0 and +4
      for (int t = 0; t < 3; t++) begin
        int sum_i = 0;
        int sum_q = 0;
        for (int l = first; l <= last; l++) begin
          if (data_bits[l + 11 - 4 * t]) begin
            sum_i -= wiped_i[l];
            sum_q -= wiped_q[l];
          end else begin
            sum_i += wiped_i[l];
            sum_q += wiped_q[l];
          end
        end
        acc_i[ch][15 + t] += sum_i;
        acc_q[ch][15 + t] += sum_q;
      end
    endfunction

    // Word 7 and gains in force at block n

    // Use the latest write made with the write counter at or below n. A later write may or
    // may not reach the block in time, and the testbench writes early enough to avoid it.

    local function bit [63:0] staged_word(int ch, bit [31:0] n);
      for (int i = stage_wcount[ch].size() - 1; i >= 0; i--)
        if ($signed(stage_wcount[ch][i] - n) <= 0) return stage_value[ch][i];
      return stage_base[ch];
    endfunction

    local function gain_set_t gains_at(int ch, bit [31:0] n);
      for (int i = gain_history.size() - 1; i > gain_floor[ch]; i--) begin
        bit [31:0] wcount = ch < CHANNELS_PER_ENGINE ? gain_history[i].wcount0
                                                     : gain_history[i].wcount1;
        if ($signed(wcount - n) <= 0) return gain_history[i];
      end
      return gain_history[gain_floor[ch]];
    endfunction

    // Loop update

    local function void loop_update(int ch, bit [31:0] n, bit [15:0] ended, bit [63:0] staged);
      gain_set_t gains = gains_at(ch, n);
      bit [31:0] g [GAINS];
      bit [15:0] target = ended + 2;
      bit [15:0] pd;
      bit [15:0] fd;
      bit [31:0] pd_wide;
      bit [31:0] fd_wide;
      bit [31:0] i1;
      bit [31:0] i2;
      bit [31:0] aid;
      bit [31:0] nomega;
      bit [31:0] nrate;
      int discriminator;

      for (int i = 0; i < GAINS; i++) g[i] = gains.value[i];

      // phase and frequency discriminators
      pd = phase_disc(cordic(sext28(acc_i[ch][PILOT_PROMPT]), sext28(acc_q[ch][PILOT_PROMPT])));
      fd = pd - state_image[ch][5][15:0];
      pd_wide = {{16{pd[15]}}, pd};
      fd_wide = {{16{fd[15]}}, fd};

      // carrier filter
      i2 = state_image[ch][6][63:32] + mul(g[GAIN_K3], pd_wide) + mul(g[GAIN_F2], fd_wide);
      i1 = state_image[ch][6][31:0] + i2 + mul(g[GAIN_K2], pd_wide) + mul(g[GAIN_F1], fd_wide);
      aid = staged[47:32] == target ? staged[31:0] : state_image[ch][5][63:32];
      nomega = g[GAIN_CARRIER_BASE] + aid + i1 + mul(g[GAIN_K1], pd_wide);

      // code loop
      discriminator = dll(sext28(acc_i[ch][PILOT_EARLY]), sext28(acc_q[ch][PILOT_EARLY]),
                          sext28(acc_i[ch][PILOT_LATE]), sext28(acc_q[ch][PILOT_LATE]));
      nrate = g[GAIN_CODE_BASE] + mul(g[GAIN_KCA], nomega - g[GAIN_CARRIER_BASE])
              + mul(g[GAIN_KD], discriminator);

      state_image[ch][4] = {nrate, nomega};
      state_image[ch][5] = {aid, target, pd};
      state_image[ch][6] = {i2, i1};
    endfunction

    // Loop arithmetic, also used directly by the cases

    function int sext28(int value);
      return (value << 4) >>> 4;
    endfunction

    // v / 2^16 rounded to nearest, ties away from zero
    function longint round16(longint value);
      if (value >= 0) return (value + 64'sd32768) >>> 16;
      return -((-value + 64'sd32768) >>> 16);
    endfunction

    function bit [31:0] mul(bit [31:0] gain, bit [31:0] value);
      longint product = longint'($signed(gain)) * longint'($signed(value));
      longint rounded = round16(product);
      return rounded[31:0];
    endfunction

    function bit [31:0] cordic(int p_i, int p_q);
      int x = p_i;
      int y = p_q;
      bit [31:0] z = 0;
      if (x < 0) begin
        x = -x;
        y = -y;
        z = 32'h8000_0000;
      end
      for (int i = 0; i < 16; i++) begin
        int x_shift = x >>> i;
        int y_shift = y >>> i;
        if (y >= 0) begin
          x += y_shift;
          y -= x_shift;
          z += CORDIC_ANGLE[i];
        end else begin
          x -= y_shift;
          y += x_shift;
          z -= CORDIC_ANGLE[i];
        end
      end
      return z;
    endfunction

    function bit [15:0] phase_disc(bit [31:0] z);
      longint rounded = round16(longint'($signed(z)));
      return rounded[15:0];
    endfunction

    function longint magnitude(int value_i, int value_q);
      longint a = value_i < 0 ? -longint'(value_i) : longint'(value_i);
      longint b = value_q < 0 ? -longint'(value_q) : longint'(value_q);
      return a > b ? a + ((b + 1) >> 1) : b + ((a + 1) >> 1);
    endfunction

    function int dll(int early_i, int early_q, int late_i, int late_q);
      longint early = magnitude(early_i, early_q);
      longint late = magnitude(late_i, late_q);
      longint numerator = (early - late) * 65536;
      longint denominator = early + late;
      longint quotient;
      if (denominator == 0) return 0;
      quotient = ((numerator < 0 ? -numerator : numerator) * 2 + denominator) / (2 * denominator);
      return int'(numerator < 0 ? -quotient : quotient);
    endfunction

    // wiped sample of a sample byte at carrier index h
    function void wipe(bit [7:0] sample, int h, output int value_i, output int value_q);
      value_i = wipe_i[h][sample];
      value_q = wipe_q[h][sample];
    endfunction

  endclass

endpackage

/* verilator lint_on DECLFILENAME */
/* verilator lint_on UNUSEDSIGNAL */
