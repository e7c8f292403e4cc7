// Ajuga-TRK testbench stimulus

package ajuga_tb_pkg;

  import ajuga_model_pkg::LANES;

  // code phase of one primary period, in units of 2^-32 chip
  localparam longint PERIOD = 64'd2046 << 32;

  // code rates: nominal, and the one that makes a period 8192 samples, one buffer span
  localparam bit [31:0] NOMINAL_RATE = 32'h2000_0000;
  localparam bit [31:0] BLOCK_ALIGNED_RATE = 32'd2046 << 19;
  localparam bit [31:0] CARRIER_IF = 32'h0640_0000;

  localparam int COS_TABLE [16] = '{7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1, 1, 4, 6, 7};
  localparam int SIN_TABLE [16] = '{1, 4, 6, 7, 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1};

  // registers
  localparam bit [15:0] ADDR_ID = 16'h2000;
  localparam bit [15:0] ADDR_STATUS = 16'h2001;
  localparam bit [15:0] ADDR_ENABLE_LO = 16'h2002;
  localparam bit [15:0] ADDR_ENABLE_HI = 16'h2003;
  localparam bit [15:0] ADDR_PARK_LO = 16'h2004;
  localparam bit [15:0] ADDR_PARK_HI = 16'h2005;
  localparam bit [15:0] ADDR_ACTIVE_LO = 16'h2006;
  localparam bit [15:0] ADDR_ACTIVE_HI = 16'h2007;
  localparam bit [15:0] ADDR_REFUSED_LO = 16'h2008;
  localparam bit [15:0] ADDR_REFUSED_HI = 16'h2009;
  localparam bit [15:0] ADDR_DROPPED0 = 16'h200A;
  localparam bit [15:0] ADDR_DROPPED1 = 16'h200B;
  localparam bit [15:0] ADDR_LOST0 = 16'h200C;
  localparam bit [15:0] ADDR_LOST1 = 16'h200D;
  localparam bit [15:0] ADDR_WCOUNT0 = 16'h200E;
  localparam bit [15:0] ADDR_WCOUNT1 = 16'h200F;
  localparam bit [15:0] ADDR_K1 = 16'h2010;
  localparam bit [15:0] ADDR_CODE_BASE = 16'h2018;
  localparam bit [15:0] ADDR_ERROR = 16'h2019;
  localparam bit [15:0] ADDR_BUSY0 = 16'h201A;
  localparam bit [15:0] ADDR_BUSY1 = 16'h201B;
  localparam bit [15:0] ADDR_OVL_LEN = 16'h2020;
  localparam bit [31:0] ID_VALUE = 32'h414A_5401;

  // gain registers in address order
  localparam int GAIN_K1 = 0;
  localparam int GAIN_K2 = 1;
  localparam int GAIN_K3 = 2;
  localparam int GAIN_F1 = 3;
  localparam int GAIN_F2 = 4;
  localparam int GAIN_KD = 5;
  localparam int GAIN_KCA = 6;
  localparam int GAIN_CARRIER_BASE = 7;
  localparam int GAIN_CODE_BASE = 8;

  // memories: pilot, data, overlay, symbols
  localparam int MEM_PILOT = 0;
  localparam int MEM_DATA = 1;
  localparam int MEM_OVERLAY = 2;
  localparam int MEM_SYMBOL = 3;

  function automatic bit [15:0] state_addr(int ch, int word, int half);
    return 16'h1000 + 16'(ch * 16 + word * 2 + half);
  endfunction

  function automatic bit [15:0] memory_addr(int mem, int sat, int word, int half);
    return 16'(mem * 1024 + sat * 64 + word * 2 + half);
  endfunction

  // Random numbers

  // Draw from a generator of our own, so that a seed gives the same run in every simulator.
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] rng();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return 32'((rng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic void rng_seed(int seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0) rng_state = 1;
    repeat (8) void'(rng());
  endfunction

  function automatic int rng_range(int low, int high);
    return low + int'(rng() % 32'(high - low + 1));
  endfunction

  function automatic bit [31:0] rng_signed(int magnitude);
    return 32'(rng_range(-magnitude, magnitude));
  endfunction

  // symbol index whose neighbours lie in symbol words 31 and 0
  function automatic int rng_symbol();
    int pick = rng_range(0, 97);
    return pick < 58 ? 1990 + pick : pick - 58;
  endfunction

  // code phase at sample 0 that wraps at sample index wrap_sample
  function automatic longint phase_for_wrap(longint wrap_sample, bit [31:0] rate, bit [31:0] excess);
    longint phase = (longint'(excess % rate) - wrap_sample * longint'(rate)) % PERIOD;
    return phase < 0 ? phase + PERIOD : phase;
  endfunction

  // Satellite codes, overlay and predicted symbols

  class tb_satellite;
    int id;
    int overlay_length;
    bit pilot [2046];
    bit data [2046];
    bit overlay [1500];
    bit symbol [2048];

    function new(int id, int overlay_length, bit blank = 0);
      this.id = id;
      this.overlay_length = overlay_length;
      for (int n = 0; n < 2046; n++) begin
        pilot[n] = blank ? 1'b0 : rng() >= 32'h8000_0000;
        data[n] = blank ? 1'b0 : rng() >= 32'h8000_0000;
      end
      for (int n = 0; n < 1500; n++) overlay[n] = blank ? 1'b0 : rng() >= 32'h8000_0000;
      for (int n = 0; n < 2048; n++) symbol[n] = blank ? 1'b0 : rng() >= 32'h8000_0000;
    endfunction

    function bit [63:0] word(int mem, int w);
      bit [63:0] value = '0;
      for (int j = 0; j < 64; j++) begin
        int n = w * 64 + j;
        case (mem)
          MEM_PILOT: if (n < 2046) value[j] = pilot[n];
          MEM_DATA: if (n < 2046) value[j] = data[n];
          MEM_OVERLAY: if (n < overlay_length) value[j] = overlay[n];
          default: value[j] = symbol[n];
        endcase
      end
      return value;
    endfunction

    function int overlay_words();
      return (overlay_length + 63) / 64;
    endfunction
  endclass

  // Channel state as software writes it

  class tb_channel;
    int ch;
    int sat;
    bit [31:0] theta;
    bit [31:0] omega;
    bit [31:0] frac;
    bit [31:0] rate;
    int chip;
    int ovl;
    int sym;
    int sper;
    int iper;
    int len;
    bit [15:0] k;
    bit [31:0] block;
    bit [31:0] spare;
    bit [31:0] nomega;
    bit [31:0] nrate;
    bit [15:0] pd;
    bit [15:0] tag;
    bit [31:0] aid;
    bit [31:0] i1;
    bit [31:0] i2;
    bit [31:0] said;
    bit [15:0] sfrom;
    int slen;

    function new(int ch, int sat, int overlay_length, bit [31:0] carrier_base, bit [31:0] rate,
                 bit [31:0] block);
      this.ch = ch;
      this.sat = sat;
      this.rate = rate;
      this.block = block;
      theta = rng();
      omega = carrier_base + rng_signed(1 << 19);
      frac = rng();
      chip = rng_range(0, 2045);
      ovl = rng_range(0, overlay_length - 1);
      sym = rng_symbol();
      sper = rng_range(0, 4);
      len = 1;
      iper = 0;
      k = 16'(rng());
      tag = k + 16'h8000;
      spare = rng();
      nomega = rng();
      nrate = rng();
      pd = 16'(rng_signed(1 << 12));
      aid = rng_signed(1 << 14);
      i1 = rng_signed(1 << 12);
      i2 = rng_signed(1 << 8);
      said = rng_signed(1 << 14);
      sfrom = k + 16'h4000;
      slen = rng_range(0, 3);
    endfunction

    function bit [63:0] word(int i);
      case (i)
        0: return {omega, theta};
        1: return {rate, frac};
        2: return {k, 6'(len), 6'(iper), 3'(sper), 11'(sym), 11'(ovl), 11'(chip)};
        3: return {spare, block};
        4: return {nrate, nomega};
        5: return {aid, tag, pd};
        6: return {i2, i1};
        default: return {6'd0, 4'(sat), 6'(slen), sfrom, said};
      endcase
    endfunction

    // Set the code phase so that the first wrap falls in lane 1 to LANES of block wrap_block.
    function void place_wrap(bit [31:0] wrap_block, int lane, bit [31:0] excess);
      bit [31:0] blocks = wrap_block - block;
      longint distance = longint'(blocks) * LANES + longint'(lane);
      longint phase = PERIOD - distance * longint'(rate) + longint'(excess % rate);
      if (lane < 1 || lane > LANES)
        $fatal(1, "channel %0d: wrap lane %0d is outside 1 to %0d", ch, lane, LANES);
      if (phase < 0 || distance < 1)
        $fatal(1, "channel %0d: wrap %0d samples after the start is beyond one period", ch,
               distance);
      chip = int'(phase >>> 32);
      frac = phase[31:0];
    endfunction

    // Put the integration boundary at the first wrap.
    function void boundary_at_first_wrap(int length);
      len = length;
      iper = length - 1;
    endfunction
  endclass

  // Antenna signal: code-modulated carriers plus noise, random beats, or a fixed beat

  class tb_antenna;
    localparam int SKY = 0;
    localparam int RANDOM = 1;
    localparam int FIXED = 2;

    int mode;
    bit [31:0] fixed_beat;
    int noise;
    longint sample;
    tb_satellite sky [$];
    int amplitude [$];
    longint phase0 [$];
    bit [31:0] rate [$];
    bit [31:0] theta0 [$];
    bit [31:0] omega [$];
    int ovl0 [$];
    int sym0 [$];
    int sper0 [$];
    longint phase [$];
    bit [31:0] theta [$];
    int ovl [$];
    int sym [$];
    int sper [$];

    function new(int mode, int noise);
      this.mode = mode;
      this.noise = noise;
      fixed_beat = '0;
      sample = 0;
    endfunction

    function void add_sky(tb_satellite sat, int amplitude, longint phase0, bit [31:0] rate,
                          bit [31:0] theta0, bit [31:0] omega, int ovl0, int sym0, int sper0);
      sky.push_back(sat);
      this.amplitude.push_back(amplitude);
      this.phase0.push_back(phase0);
      this.rate.push_back(rate);
      this.theta0.push_back(theta0);
      this.omega.push_back(omega);
      this.ovl0.push_back(ovl0);
      this.sym0.push_back(sym0);
      this.sper0.push_back(sper0);
      phase.push_back(phase0);
      theta.push_back(theta0);
      ovl.push_back(ovl0);
      sym.push_back(sym0);
      sper.push_back(sper0);
    endfunction

    // Start the signal again at sample 0, as after a core reset.
    function void restart();
      sample = 0;
      for (int s = 0; s < sky.size(); s++) begin
        phase[s] = phase0[s];
        theta[s] = theta0[s];
        ovl[s] = ovl0[s];
        sym[s] = sym0[s];
        sper[s] = sper0[s];
      end
    endfunction

    // Copy sky signal s at sample t into a channel, so that the channel tracks it.
    function void align(tb_channel chan, int s, longint t);
      longint total = phase0[s] + t * longint'(rate[s]);
      longint wraps = total / PERIOD;
      longint periods = longint'(sper0[s]) + wraps;
      longint code = total % PERIOD;
      chan.chip = int'(code >>> 32);
      chan.frac = code[31:0];
      chan.rate = rate[s];
      chan.theta = theta0[s] + 32'(t) * omega[s];
      chan.omega = omega[s];
      chan.ovl = int'((longint'(ovl0[s]) + wraps) % longint'(sky[s].overlay_length));
      chan.sper = int'(periods % 5);
      chan.sym = int'((longint'(sym0[s]) + periods / 5) % 2048);
      chan.sat = sky[s].id;
    endfunction

    function bit [31:0] next_beat();
      bit [31:0] beat;
      if (mode == RANDOM) return rng();
      if (mode == FIXED) return fixed_beat;
      for (int n = 0; n < 4; n++) beat[8 * n +: 8] = next_sample();
      return beat;
    endfunction

    local function bit [7:0] next_sample();
      int value_i = 0;
      int value_q = 0;

      // sum the satellites
      for (int s = 0; s < sky.size(); s++) begin
        int chip = int'(phase[s] >>> 32);
        int h = int'(theta[s][31:28]);
        int pilot = sky[s].pilot[chip] ^ sky[s].overlay[ovl[s]] ? -1 : 1;
        int data = sky[s].data[chip] ^ sky[s].symbol[sym[s]] ? -1 : 1;
        int level = amplitude[s] * (2 * pilot + data);
        value_i += level * COS_TABLE[h];
        value_q += level * SIN_TABLE[h];
        theta[s] += omega[s];
        phase[s] += longint'(rate[s]);
        if (phase[s] >= PERIOD) begin
          phase[s] -= PERIOD;
          ovl[s] = (ovl[s] + 1) % sky[s].overlay_length;
          sper[s]++;
          if (sper[s] == 5) begin
            sper[s] = 0;
            sym[s] = (sym[s] + 1) % 2048;
          end
        end
      end
      sample++;

      // add noise and quantize to 4 bits
      value_i = value_i / 8 + rng_range(-noise, noise);
      value_q = value_q / 8 + rng_range(-noise, noise);
      value_i = value_i > 7 ? 7 : value_i < -8 ? -8 : value_i;
      value_q = value_q > 7 ? 7 : value_q < -8 ? -8 : value_q;
      return {4'(value_i), 4'(value_q)};
    endfunction
  endclass

  // Channel state arithmetic for checks

  // Block that holds the next boundary, from state words 1 to 3.
  function automatic bit [31:0] boundary_block(bit [63:0] word1, bit [63:0] word2, bit [63:0] word3);
    longint phase = (longint'(word2[10:0]) << 32) + longint'(word1[31:0]);
    longint rate = longint'(word1[63:32]);
    int wraps = ((int'(word2[47:42]) - 1 - int'(word2[41:36])) & 63) + 1;
    longint lanes = (longint'(wraps) * PERIOD - phase + rate - 1) / rate;
    return word3[31:0] + 32'((lanes - 1) / longint'(LANES));
  endfunction

  // Step state words 0 to 3 over whole blocks that hold no boundary; 0 if one does.
  function automatic bit advance_state(ref bit [63:0] words [4], input bit [31:0] blocks,
                                       input int overlay_length);
    bit [31:0] theta = words[0][31:0];
    bit [31:0] omega = words[0][63:32];
    longint phase = (longint'(words[2][10:0]) << 32) + longint'(words[1][31:0]);
    longint rate = longint'(words[1][63:32]);
    int ovl = int'(words[2][21:11]);
    int sym = int'(words[2][32:22]);
    int sper = int'(words[2][35:33]);
    int iper = int'(words[2][41:36]);
    int len = int'(words[2][47:42]);

    for (bit [31:0] n = 0; n < blocks; n++) begin
      theta += omega * LANES;
      phase += rate * LANES;
      if (phase >= PERIOD) begin
        phase -= PERIOD;
        ovl = (ovl + 1) % overlay_length;
        sper++;
        if (sper == 5) begin
          sper = 0;
          sym = (sym + 1) % 2048;
        end
        iper++;
        if (iper >= len) return 0;
      end
    end
    words[0] = {omega, theta};
    words[1] = {rate[31:0], phase[31:0]};
    words[2] = {words[2][63:42], 6'(iper), 3'(sper), 11'(sym), 11'(ovl), phase[42:32]};
    words[3][31:0] += blocks;
    return 1;
  endfunction

endpackage
