// Ajuga-TRK constants

package ajuga_pkg;

  // sizes
  // LANES is 8 or 16. A block is LANES samples, a sample buffer line 16, so a line holds one or
  // two blocks. Every block count below scales by 16 / LANES, so that the limits keep their time.
  localparam int LANES = 8;
  localparam int LANE_SHIFT = $clog2(LANES);
  localparam int WRAP_W = LANE_SHIFT + 1;
  localparam int CHANNELS_PER_ENGINE = 2 * LANES;
  localparam int CHANNELS = 2 * CHANNELS_PER_ENGINE;
  localparam int CHANNEL_W = $clog2(CHANNELS_PER_ENGINE);
  localparam int CHANNEL_ID_W = CHANNEL_W + 1;
  localparam int STATE_ADDR_W = CHANNEL_ID_W + 3;
  localparam int POSITIONS = LANES + 14;
  localparam int PILOT_TAPS = 15;
  localparam int TAPS = PILOT_TAPS + 3;
  localparam int SUMS = 2 * TAPS;
  localparam int SUM_W = LANE_SHIFT + 8;
  localparam int ACC_W = 28;
  localparam int SAMPLE_W = 8;
  localparam int SCAN_CHAINS = 32;

  // lane multiples of the code rate, below 2^30 per sample
  localparam int MULTIPLE_W = LANE_SHIFT + 30;

  // code chips around the block's first chip that the replica positions reach
  // At under 1/4 chip a sample, position -7 lies at most 2 chips back and position LANES + 6 less
  // than (LANES + 6) / 4 + 1 chips ahead.
  localparam int CHIP_BEHIND = 2;
  localparam int CHIP_AHEAD = (LANES + 9) / 4;
  localparam int WINDOW_BITS = CHIP_BEHIND + 1 + CHIP_AHEAD;

  // code and buffer geometry
  localparam int CODE_CHIPS = 2046;
  localparam int SYMBOLS = 2048;
  localparam int LINE_SAMPLES = 16;
  localparam int BLOCKS_PER_LINE = LINE_SAMPLES / LANES;
  localparam int LINE_SHIFT = $clog2(BLOCKS_PER_LINE);
  localparam int BUFFER_LINES = 512;
  localparam int BUFFER_BLOCKS = BUFFER_LINES * BLOCKS_PER_LINE;
  localparam int READ_ADDR_W = 9 + LINE_SHIFT;
  localparam int START_AGE_LIMIT = 6144 / LANES;
  localparam int START_LEAD_LIMIT = 16000 / LANES;
  localparam int BACKLOG_CAP = 12288 / LANES;
  localparam int TURN_MIN_BLOCKS = 512 / LANES;
  localparam int TURN_MAX_BLOCKS = 2048 / LANES;
  localparam int TURN_COUNT_W = $clog2(TURN_MAX_BLOCKS + 1);
  // the scheduler's table holds backlogs from -START_LEAD_LIMIT to BACKLOG_CAP as signed numbers
  localparam int TABLE_W = $clog2(START_LEAD_LIMIT) + 1;
  localparam int LOOP_QUEUE_DEPTH = 2;
  localparam int DUMP_BEATS = 2 + TAPS;

  // channel state word fields
  localparam int W2_CHIP_LSB = 0;
  localparam int W2_OVL_LSB = 11;
  localparam int W2_SYM_LSB = 22;
  localparam int W2_SPER_LSB = 33;
  localparam int W2_IPER_LSB = 36;
  localparam int W2_LEN_LSB = 42;
  localparam int W2_K_LSB = 48;
  localparam int W5_PD_LSB = 0;
  localparam int W5_TAG_LSB = 16;
  localparam int W5_AID_LSB = 32;
  localparam int W7_SAID_LSB = 0;
  localparam int W7_SFROM_LSB = 32;
  localparam int W7_SLEN_LSB = 48;
  localparam int W7_SAT_LSB = 54;

  // field masks by owner, one per state word
  localparam logic [63:0] ENGINE_MASK [8] = '{
    64'hFFFF_FFFF_FFFF_FFFF,
    64'hFFFF_FFFF_FFFF_FFFF,
    64'hFFFF_FFFF_FFFF_FFFF,
    64'h0000_0000_FFFF_FFFF,
    64'h0,
    64'h0,
    64'h0,
    64'h0
  };
  localparam logic [63:0] LOOP_MASK [8] = '{
    64'h0,
    64'h0,
    64'h0,
    64'h0,
    64'hFFFF_FFFF_FFFF_FFFF,
    64'hFFFF_FFFF_FFFF_FFFF,
    64'hFFFF_FFFF_FFFF_FFFF,
    64'h0
  };

  // loop input entry: {k, channel, LQ, LI, EQ, EI, PQ, PI}
  localparam int LOOP_ENTRY_W = 16 + CHANNEL_ID_W + 6 * ACC_W;

  // carrier replica, round(7 cos(2 pi (h + 0.5) / 16)) and the sine alike
  localparam logic signed [3:0] CARRIER_COS [16] = '{
    4'sd7, 4'sd6, 4'sd4, 4'sd1, -4'sd1, -4'sd4, -4'sd6, -4'sd7,
    -4'sd7, -4'sd6, -4'sd4, -4'sd1, 4'sd1, 4'sd4, 4'sd6, 4'sd7
  };
  localparam logic signed [3:0] CARRIER_SIN [16] = '{
    4'sd1, 4'sd4, 4'sd6, 4'sd7, 4'sd7, 4'sd6, 4'sd4, 4'sd1,
    -4'sd1, -4'sd4, -4'sd6, -4'sd7, -4'sd7, -4'sd6, -4'sd4, -4'sd1
  };

  // CORDIC angles, round(2^32 atan(2^-i) / (2 pi))
  localparam logic [31:0] CORDIC_ANGLE [16] = '{
    32'd536870912, 32'd316933406, 32'd167458907, 32'd85004756,
    32'd42667331, 32'd21354465, 32'd10679838, 32'd5340245,
    32'd2670163, 32'd1335087, 32'd667544, 32'd333772,
    32'd166886, 32'd83443, 32'd41722, 32'd20861
  };

  // register map
  localparam logic [15:0] ADDR_STATE_BASE = 16'h1000;
  localparam logic [15:0] ADDR_CSR_BASE = 16'h2000;
  localparam logic [31:0] ID_VALUE = 32'h414A_5401;

endpackage
