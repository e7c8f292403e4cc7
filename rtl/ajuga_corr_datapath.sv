// Ajuga-TRK correlation datapath

module ajuga_corr_datapath
  import ajuga_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    slot_valid,
  input  logic [CHANNEL_W-1:0]    slot_channel,
  input  logic [LANES-1:0]        slot_mask,
  input  logic [4*LANES-1:0]      slot_carrier,
  input  logic [POSITIONS-1:0]    slot_pilot,
  input  logic [POSITIONS-1:0]    slot_data,
  input  logic                    slot_dump,
  input  logic [127:0]            slot_header,
  input  logic                    slot_switch,
  input  logic                    slot_discard,
  input  logic [127:0]            smp_raw,
  input  logic                    smp_bank,
  input  logic                    acc_load,
  input  logic [CHANNEL_W-1:0]    acc_load_channel,
  input  logic                    acc_load_zero,
  output logic                    acc_ready,
  output logic                    acc_busy,
  output logic                    acc_men,
  output logic                    acc_wen,
  output logic [8:0]              acc_addr,
  output logic [63:0]             acc_din,
  input  logic [63:0]             acc_dout,
  output logic                    loop_push,
  output logic [LOOP_ENTRY_W-1:0] loop_entry,
  output logic                    dump_valid,
  output logic                    dump_last,
  output logic [63:0]             dump_data,
  input  logic                    dump_ready,
  output logic                    dump_release,
  output logic                    lost_inc,
  output logic                    empty
);

  localparam int PACKED_W = SUMS * ACC_W;
  localparam int STAGES = 6;
  localparam int TAP_PROMPT = 7;
  localparam int TAP_EARLY = 3;
  localparam int TAP_LATE = 11;
  localparam logic [CHANNEL_ID_W-1:0] CHANNEL_BASE = CHANNEL_ID_W'(ENGINE * CHANNELS_PER_ENGINE);
  localparam int DATA_LSB = 3;
  localparam int DATA_MSB = LANES + 10;
  localparam int PAIRS = LANES / 2;

  // slot control, index s holds the slot s cycles after the read
  logic [STAGES:1] valid;
  logic [STAGES:1] dump;
  logic [STAGES:1] switch_bank;
  logic [STAGES:1] discard;
  logic            dump_done;

  // slot data, index s as above
  logic [LANES-1:0] mask_1;
  logic [LANES-1:0] mask_2;
  logic [4*LANES-1:0] carrier_1;
  logic [4*LANES-1:0] carrier_2;
  logic [POSITIONS-1:0] pilot_1;
  logic [POSITIONS-1:0] pilot_2;
  logic [POSITIONS-1:0] pilot_3;
  logic [POSITIONS-1:0] pilot_4;
  logic [DATA_MSB:DATA_LSB] data_1;
  logic [DATA_MSB:DATA_LSB] data_2;
  logic [DATA_MSB:DATA_LSB] data_3;
  logic [DATA_MSB:DATA_LSB] data_4;
  logic [127:0]    samples;
  logic [8*LANES-1:0] block_samples;

  logic [8*LANES-1:0] wiped_i;
  logic [8*LANES-1:0] wiped_q;
  logic [9*PAIRS-1:0] pair_sum_i;
  logic [9*PAIRS-1:0] pair_sum_q;
  logic [8*PAIRS-1:0] pair_sum_high_i;
  logic [8*PAIRS-1:0] pair_sum_high_q;
  logic [9*PAIRS-1:0] pair_difference_i;
  logic [9*PAIRS-1:0] pair_difference_q;
  logic [LANES-1:0] replica [TAPS];
  logic [SUMS*SUM_W-1:0] sums;
  logic [PACKED_W-1:0] totals;

  logic [15:0]     dump_sequence;
  logic [CHANNEL_W-1:0] dump_channel;

  logic            bank_busy;
  logic            buffer_empty;

  // pass the slot control down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      dump <= '0;
      switch_bank <= '0;
      discard <= '0;
      dump_done <= 1'b0;
    end else begin
      valid <= {valid[STAGES-1:1], slot_valid};
      dump <= {dump[STAGES-1:1], slot_valid & slot_dump};
      switch_bank <= {switch_bank[STAGES-1:1], slot_valid & slot_switch};
      discard <= {discard[STAGES-1:1], slot_valid & slot_discard};
      dump_done <= dump[STAGES];
    end
  end

  // hold the slot data for its stage
  // The data taps read replica positions -4 to LANES + 3 only.
  always_ff @(posedge clk) begin
    mask_1 <= slot_mask;
    carrier_1 <= slot_carrier;
    pilot_1 <= slot_pilot;
    data_1 <= slot_data[DATA_MSB:DATA_LSB];
    mask_2 <= mask_1;
    carrier_2 <= carrier_1;
    pilot_2 <= pilot_1;
    data_2 <= data_1;
    pilot_3 <= pilot_2;
    data_3 <= data_2;
    pilot_4 <= pilot_3;
    data_4 <= data_3;
  end

  // capture the sample memory outputs at their pins
  always_ff @(posedge clk) begin
    samples <= smp_raw;
  end

  // a block of 16 lanes is the whole line, a block of 8 lanes the half in the bank it was read from
  if (BLOCKS_PER_LINE == 1) begin : g_line_samples
    logic unused_bank;

    assign unused_bank = smp_bank;
    assign block_samples = samples;
  end else begin : g_bank_samples
    logic bank_1;
    logic bank_2;

    always_ff @(posedge clk) begin
      bank_1 <= smp_bank;
      bank_2 <= bank_1;
    end

    assign block_samples = bank_2 ? samples[127:64] : samples[63:0];
  end

  // wipe the carrier lane by lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ajuga_lane u_lane (
      .clk     (clk),
      .sample  (block_samples[8*l +: 8]),
      .carrier (carrier_2[4*l +: 4]),
      .enable  (mask_2[l]),
      .wiped_i (wiped_i[8*l +: 8]),
      .wiped_q (wiped_q[8*l +: 8])
    );
  end

  // add and subtract neighbouring lanes once for all taps
  // This first tree stage halves the terms of every tap, because a pair of
  // lanes adds either its sum or its difference, with one sign. The sum and
  // the difference have the same LSB, so only the difference holds it.
  for (genvar m = 0; m < PAIRS; m++) begin : g_pair
    logic [8:0] first_i;
    logic [8:0] second_i;
    logic [8:0] first_q;
    logic [8:0] second_q;
    logic [8:0] sum_i;
    logic [8:0] sum_q;
    assign first_i = {wiped_i[16*m+7], wiped_i[16*m +: 8]};
    assign second_i = {wiped_i[16*m+15], wiped_i[16*m+8 +: 8]};
    assign first_q = {wiped_q[16*m+7], wiped_q[16*m +: 8]};
    assign second_q = {wiped_q[16*m+15], wiped_q[16*m+8 +: 8]};
    assign sum_i = first_i + second_i;
    assign sum_q = first_q + second_q;

    always_ff @(posedge clk) begin
      pair_sum_high_i[8*m +: 8] <= sum_i[8:1];
      pair_difference_i[9*m +: 9] <= second_i - first_i;
      pair_sum_high_q[8*m +: 8] <= sum_q[8:1];
      pair_difference_q[9*m +: 9] <= second_q - first_q;
    end

    assign pair_sum_i[9*m +: 9] = {pair_sum_high_i[8*m +: 8], pair_difference_i[9*m]};
    assign pair_sum_q[9*m +: 9] = {pair_sum_high_q[8*m +: 8], pair_difference_q[9*m]};
  end

  // pick the replica bit of position l - d for each tap and lane
  for (genvar l = 0; l < LANES; l++) begin : g_replica
    for (genvar t = 0; t < PILOT_TAPS; t++) begin : g_pilot
      assign replica[t][l] = pilot_4[l + 14 - t];
    end
    assign replica[PILOT_TAPS][l] = data_4[l + 11];
    assign replica[PILOT_TAPS+1][l] = data_4[l + 7];
    assign replica[PILOT_TAPS+2][l] = data_4[l + 3];
  end

  // reduce each tap in I and Q
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    ajuga_tap_tree u_tree_i (
      .clk             (clk),
      .pair_sum        (pair_sum_i),
      .pair_difference (pair_difference_i),
      .replica         (replica[t]),
      .enable          (valid[5]),
      .sum             (sums[SUM_W*(2*t) +: SUM_W])
    );

    ajuga_tap_tree u_tree_q (
      .clk             (clk),
      .pair_sum        (pair_sum_q),
      .pair_difference (pair_difference_q),
      .replica         (replica[t]),
      .enable          (valid[5]),
      .sum             (sums[SUM_W*(2*t+1) +: SUM_W])
    );
  end

  // accumulate, swap and save, load the shadow bank
  ajuga_accumulator_bank u_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .switch_issued (slot_valid & slot_switch),
    .add_valid     (valid[STAGES]),
    .add_switch    (switch_bank[STAGES]),
    .add_discard   (discard[STAGES]),
    .add_dump      (dump[STAGES]),
    .add_sums      (sums),
    .totals        (totals),
    .load          (acc_load),
    .load_channel  (acc_load_channel),
    .load_zero     (acc_load_zero),
    .ready         (acc_ready),
    .busy          (acc_busy),
    .mem_men       (acc_men),
    .mem_wen       (acc_wen),
    .mem_addr      (acc_addr),
    .mem_din       (acc_din),
    .mem_dout      (acc_dout)
  );

  // hand P, E and L to the loop processor while the bank holds the totals
  assign loop_push = dump_done;
  assign loop_entry = {
    dump_sequence,
    CHANNEL_BASE | CHANNEL_ID_W'(dump_channel),
    totals[ACC_W*(2*TAP_LATE+1) +: ACC_W],
    totals[ACC_W*(2*TAP_LATE) +: ACC_W],
    totals[ACC_W*(2*TAP_EARLY+1) +: ACC_W],
    totals[ACC_W*(2*TAP_EARLY) +: ACC_W],
    totals[ACC_W*(2*TAP_PROMPT+1) +: ACC_W],
    totals[ACC_W*(2*TAP_PROMPT) +: ACC_W]
  };

  // buffer whole dumps for the stream
  ajuga_dump_buffer u_dump_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .reserve         (slot_valid & slot_dump),
    .reserve_channel (slot_channel),
    .reserve_header  (slot_header),
    .fill            (dump_done),
    .fill_totals     (totals),
    .fill_sequence   (dump_sequence),
    .fill_channel    (dump_channel),
    .dump_valid      (dump_valid),
    .dump_last       (dump_last),
    .dump_data       (dump_data),
    .dump_ready      (dump_ready),
    .release_dump    (dump_release),
    .lost_inc        (lost_inc),
    .empty           (buffer_empty)
  );

  // report an empty datapath
  assign bank_busy = acc_busy | acc_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= !(slot_valid || (|valid) || bank_busy || !buffer_empty);
    end
  end

endmodule
