// Replica and slot stages

module ajuga_replica
  import ajuga_pkg::*;
#(parameter int ENGINE = 0) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [31:0]        wcount,
  input  logic               smp_write_next,
  // block from the NCO
  input  logic               issue,
  input  logic [1:0]         issue_kind,
  input  logic [CHANNEL_W-1:0] issue_channel,
  input  logic               issue_switch,
  input  logic               issue_discard,
  input  logic [31:0]        theta,
  input  logic signed [11:0] chip,
  input  logic [31:0]        frac,
  input  logic [31:0]        rate,
  input  logic [2:0]         sper,
  input  logic [31:0]        block,
  input  logic [WRAP_W-1:0]  wrap_lane,
  input  logic [LANES:0][MULTIPLE_W-1:0] rate_multiple,
  input  logic [LANES:0][31:0] omega_multiple,
  input  logic               header_ready,
  input  logic [31:0]        header_theta,
  input  logic [31:0]        header_frac,
  input  logic [31:0]        header_index,
  input  logic [15:0]        header_k,
  input  logic [WINDOW_BITS-1:0] pilot_bits,
  input  logic [WINDOW_BITS-1:0] data_bits,
  input  logic [2:0]         overlay_bits,
  input  logic [2:0]         symbol_bits,
  input  logic               dropped_clear,
  input  logic [CHANNEL_W-1:0] dropped_clear_channel,
  output logic               slot_free,
  output logic [WRAP_W-1:0]  slot_wrap_lane,
  output logic               stage_busy,
  // slot to the datapath
  output logic               slot_valid,
  output logic [CHANNEL_W-1:0] slot_channel,
  output logic [LANES-1:0]   slot_mask,
  output logic [4*LANES-1:0] slot_carrier,
  output logic [POSITIONS-1:0] slot_pilot,
  output logic [POSITIONS-1:0] slot_data,
  output logic               slot_dump,
  output logic [127:0]       slot_header,
  output logic               slot_switch,
  output logic               slot_discard,
  output logic               smp_rd_en,
  output logic [READ_ADDR_W-1:0] smp_rd_addr,
  output logic               dropped_inc
);

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_FIRST = 2'd1;
  localparam logic [1:0] KIND_SECOND = 2'd2;
  localparam logic [0:0] ENGINE_BIT = 1'(ENGINE);

  // offset bits of a position b lanes on from the block start
  function automatic int ahead_width(input int lanes_ahead);
    int most;
    most = (lanes_ahead < 2 ** (MULTIPLE_W - 32)) ? lanes_ahead : 2 ** (MULTIPLE_W - 32);
    return $clog2(most + 1);
  endfunction

  // chip offsets of the replica positions
  logic signed [3:0]      offset [POSITIONS];
  logic [WINDOW_BITS-1:0] above;
  logic [WINDOW_BITS-1:0] below;
  logic [4*LANES-1:0]     carrier;

  // position p is LANES * a + b lanes from the block start, a in -1 .. 1, b in 0 .. LANES - 1
  logic [37:0] base [3];
  logic [37:0] block_rate;

  assign block_rate = 38'(rate) << LANE_SHIFT;
  assign base[0] = {6'd0, frac} - block_rate;
  assign base[1] = {6'd0, frac};
  assign base[2] = {6'd0, frac} + block_rate;

  for (genvar i = 0; i < POSITIONS; i++) begin : g_position
    localparam int P = i - 7;
    localparam int A = (P < 0) ? 0 : ((P < LANES) ? 1 : 2);
    localparam int B = P + LANES - LANES * A;
    logic [37:0] position_sum;
    assign position_sum = base[A] + 38'(rate_multiple[B]);
    assign offset[i] = position_sum[35:32];
  end

  // window bit j is chip - CHIP_BEHIND + j
  // Bits below ABOVE_LSB never reach the next period, because a 12-bit chip is at most 2047.
  localparam int ABOVE_LSB = CHIP_BEHIND - 1;

  for (genvar j = 0; j < WINDOW_BITS; j++) begin : g_threshold
    assign above[j] = $signed({chip[11], chip}) >= 13'sd2046 + 13'(CHIP_BEHIND) - 13'(j);
    assign below[j] = $signed({chip[11], chip}) < 13'(CHIP_BEHIND) - 13'(j);
  end

  for (genvar l = 0; l < LANES; l++) begin : g_carrier
    logic [31:0] lane_theta;
    assign lane_theta = theta + omega_multiple[l];
    assign carrier[4 * l +: 4] = lane_theta[31:28];
  end

  // first stage
  logic              s1_valid;
  logic [1:0]        s1_kind;
  logic [CHANNEL_W-1:0] s1_channel;
  logic [31:0]       s1_block;
  logic              s1_switch;
  logic              s1_discard;
  logic [WRAP_W-1:0] s1_lane;
  logic signed [3:0] s1_offset [POSITIONS];
  logic [WINDOW_BITS-1:0] s1_above;
  logic [WINDOW_BITS-1:ABOVE_LSB] s1_above_held;
  logic [WINDOW_BITS-1:0] s1_below;
  logic [WINDOW_BITS-1:0] s1_pilot_bits;
  logic [WINDOW_BITS-1:0] s1_data_bits;
  logic [2:0]        s1_overlay;
  logic [2:0]        s1_symbol;
  logic              s1_sper_last;
  logic              s1_sper_first;
  logic [4*LANES-1:0] s1_carrier;
  logic              s1_go;
  logic              s1_clk;

  assign s1_go = s1_valid & ~smp_write_next & ((s1_kind != KIND_FIRST) | header_ready);
  assign slot_free = ~s1_valid | s1_go;
  assign stage_busy = s1_valid | slot_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_kind <= KIND_NORMAL;
      s1_switch <= 1'b0;
      s1_discard <= 1'b0;
    end else begin
      if (s1_go) begin
        s1_valid <= 1'b0;
      end
      if (issue) begin
        s1_valid <= 1'b1;
        s1_kind <= issue_kind;
        s1_switch <= issue_switch;
        s1_discard <= issue_discard;
      end
    end
  end

  ajuga_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_channel <= issue_channel;
    s1_block <= block;
    s1_lane <= wrap_lane;
    s1_above_held <= above[WINDOW_BITS-1:ABOVE_LSB];
    s1_below <= below;
    s1_pilot_bits <= pilot_bits;
    s1_data_bits <= data_bits;
    s1_overlay <= overlay_bits;
    s1_symbol <= symbol_bits;
    s1_sper_last <= sper == 3'd4;
    s1_sper_first <= sper == 3'd0;
    s1_carrier <= carrier;
  end

  assign s1_above = WINDOW_BITS'(s1_above_held) << ABOVE_LSB;

  // hold each offset at the width it can reach
  // The block's own positions, b lanes on from its start, add b times the rate to frac. That
  // multiple is under b chips and under 2^(MULTIPLE_W - 32) chips, so their offsets are small
  // and never negative, and the first position holds no bits.
  for (genvar i = 0; i < POSITIONS; i++) begin : g_s1_offset
    localparam int P = i - 7;
    localparam int WIDTH = (P < 0 || P >= LANES) ? 4 : ahead_width(P);

    if (WIDTH == 0) begin : g_start
      assign s1_offset[i] = 4'sd0;
    end else begin : g_held
      logic [WIDTH-1:0] offset_held;

      always_ff @(posedge s1_clk) begin
        offset_held <= offset[i][WIDTH-1:0];
      end

      assign s1_offset[i] = 4'(offset_held);
    end
  end

  // replica bits by epoch
  logic [POSITIONS-1:0] epoch_up;
  logic [POSITIONS-1:0] pilot;
  logic [POSITIONS-1:0] data;

  always_comb begin
    for (int i = 0; i < POSITIONS; i++) begin
      logic [3:0] index;
      logic       up;
      logic       down;
      logic       overlay_bit;
      logic       symbol_bit;
      index = 4'(s1_offset[i] + $signed(4'(CHIP_BEHIND)));
      up = 1'(16'(s1_above) >> index);
      down = 1'(16'(s1_below) >> index);
      overlay_bit = up ? s1_overlay[2] : (down ? s1_overlay[0] : s1_overlay[1]);
      symbol_bit = (up & s1_sper_last) ? s1_symbol[2] : ((down & s1_sper_first) ? s1_symbol[0] : s1_symbol[1]);
      epoch_up[i] = up;
      pilot[i] = 1'(16'(s1_pilot_bits) >> index) ^ overlay_bit;
      data[i] = 1'(16'(s1_data_bits) >> index) ^ symbol_bit;
    end
  end

  // wrap lane: first lane 1 to LANES past the period end
  always_comb begin
    slot_wrap_lane = WRAP_W'(LANES);
    for (int l = LANES; l >= 1; l--) begin
      if (epoch_up[l + 7]) begin
        slot_wrap_lane = WRAP_W'(l);
      end
    end
  end

  // overwritten blocks
  logic [31:0] backlog;
  logic        drop;
  logic [CHANNELS_PER_ENGINE-1:0] dropped;
  logic        first_dropped;
  logic        header_dropped;

  assign backlog = wcount - s1_block;
  assign drop = $signed(backlog) > 32'(BUFFER_BLOCKS);
  assign header_dropped = dropped[s1_channel] | drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
      first_dropped <= 1'b0;
    end else begin
      if (s1_go && s1_kind == KIND_FIRST) begin
        dropped[s1_channel] <= 1'b0;
        first_dropped <= drop;
      end else if (s1_go && drop) begin
        dropped[s1_channel] <= 1'b1;
      end
      if (dropped_clear) begin
        dropped[dropped_clear_channel] <= 1'b0;
      end
    end
  end

  // lane mask
  logic [WRAP_W-1:0] mask_lane;
  logic [LANES:0]    below_lane;
  logic [LANES-1:0]  mask;

  always_comb begin
    mask_lane = (s1_kind == KIND_FIRST) ? wrap_lane : s1_lane;
    below_lane = ((LANES + 1)'(1) << mask_lane) - (LANES + 1)'(1);
    case (s1_kind)
      KIND_FIRST: mask = below_lane[LANES-1:0];
      KIND_SECOND: mask = ~below_lane[LANES-1:0];
      default: mask = '1;
    endcase
    if (drop) begin
      mask = '0;
    end
  end

  // dump header
  // The boundary fields stay in the NCO's registers until the slot has gone, so only the
  // dropped flag is held here.
  logic slot_dropped;
  logic slot_clk;

  assign slot_header = {header_frac, header_theta, header_index, header_k, 6'd0, 1'b0, slot_dropped, 2'd0,
                        6'({ENGINE_BIT, slot_channel})};

  // slot stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_dump <= 1'b0;
      slot_switch <= 1'b0;
      slot_discard <= 1'b0;
      smp_rd_en <= 1'b0;
      dropped_inc <= 1'b0;
    end else begin
      slot_valid <= s1_go;
      slot_dump <= s1_go & (s1_kind == KIND_FIRST);
      slot_switch <= s1_go & s1_switch;
      slot_discard <= s1_go & s1_switch & s1_discard;
      smp_rd_en <= s1_go & ~drop;
      dropped_inc <= s1_go & drop & ~((s1_kind == KIND_SECOND) & first_dropped);
    end
  end

  ajuga_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (s1_go),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_channel <= s1_channel;
    slot_mask <= mask;
    slot_carrier <= s1_carrier;
    slot_pilot <= pilot;
    slot_data <= data;
    smp_rd_addr <= s1_block[READ_ADDR_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (s1_go && s1_kind == KIND_FIRST) begin
      slot_dropped <= header_dropped;
    end
  end

  // check that the multiples are those of the rate, which the offset widths rely on
  for (genvar b = 0; b <= LANES; b++) begin : g_multiple_check
    assert property (@(posedge clk) disable iff (!rst_n)
      rate_multiple[b] == MULTIPLE_W'(rate) * MULTIPLE_W'(b));
  end

  // the sample memories are written in the cycle after write_next
  assert property (@(posedge clk) disable iff (!rst_n) !(smp_write_next && s1_go));
  assert property (@(posedge clk) disable iff (!rst_n) !s1_valid || (s1_offset[0] >= -$signed(4'(CHIP_BEHIND)) && s1_offset[POSITIONS-1] <= $signed(4'(CHIP_AHEAD))));

endmodule
