// Correlator engine

module ajuga_engine
  import ajuga_pkg::*;
#(parameter int ENGINE = 0) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // sample buffer
  input  logic [31:0]  smp_wcount,
  input  logic         smp_write_next,
  output logic         smp_rd_en,
  output logic [READ_ADDR_W-1:0] smp_rd_addr,
  input  logic [127:0] smp_raw,
  // code memories
  output logic [3:0]   code_req,
  output logic [35:0]  code_addr,
  input  logic [3:0]   code_gnt,
  input  logic [3:0]   code_rvalid,
  input  logic [255:0] code_rdata,
  // state controller
  output logic         st_req,
  output logic         st_write,
  output logic [8:0]   st_addr,
  output logic [63:0]  st_wdata,
  output logic [63:0]  st_wmask,
  input  logic         st_gnt,
  input  logic         st_rvalid,
  input  logic [63:0]  st_rdata,
  input  logic         fwd_valid,
  input  logic [8:0]   fwd_addr,
  input  logic [63:0]  fwd_data,
  input  logic [63:0]  fwd_mask,
  // loop processor queue
  output logic         loop_push,
  output logic [LOOP_ENTRY_W-1:0] loop_entry,
  input  logic         loop_pop,
  input  logic         loop_done,
  input  logic [CHANNEL_W-1:0] loop_done_channel,
  // dump stream
  output logic         dump_valid,
  output logic [63:0]  dump_data,
  output logic         dump_last,
  input  logic         dump_ready,
  // accumulator memory
  output logic         acc_men,
  output logic         acc_wen,
  output logic [8:0]   acc_addr,
  output logic [63:0]  acc_din,
  input  logic [63:0]  acc_dout,
  // control and status
  input  logic [CHANNELS_PER_ENGINE-1:0] enable_req,
  output logic [CHANNELS_PER_ENGINE-1:0] enable_take,
  input  logic [CHANNELS_PER_ENGINE-1:0] park_req,
  output logic [CHANNELS_PER_ENGINE-1:0] park_take,
  output logic [CHANNELS_PER_ENGINE-1:0] active,
  output logic [CHANNELS_PER_ENGINE-1:0] refused,
  output logic         dropped_inc,
  output logic         lost_inc,
  output logic         busy_inc,
  output logic         idle,
  input  logic [175:0] ovl_len
);

  localparam logic [1:0] KIND_FIRST = 2'd1;

  // scheduler to NCO
  logic [CHANNELS_PER_ENGINE-1:0] parking;
  logic [STATE_ADDR_W-1:0] scheduler_st_addr;
  logic        dropped_clear;
  logic [CHANNEL_W-1:0] dropped_clear_channel;
  logic        next_locked;
  logic        next_ready;
  logic        next_free;
  logic [CHANNEL_W-1:0] next_channel;
  logic [31:0] next_block;
  logic [15:0] next_age;
  logic [63:0] next_word0;
  logic [63:0] next_word1;
  logic [63:0] next_word2;
  logic [63:0] next_word4;
  logic [15:0] next_tag;
  logic [15:0] next_sfrom;
  logic [5:0]  next_slen;
  logic [3:0]  next_sat;
  logic        next_first_boundary;
  logic        window_start;
  logic        window_stop_next;
  logic        window_ready;
  logic        scheduler_busy;

  // NCO outputs
  logic               run_valid;
  logic [CHANNEL_W-1:0] run_channel;
  logic               switch_take;
  logic               release_take;
  logic               out_first_boundary;
  logic [CHANNEL_W-1:0] out_channel;
  logic [63:0]        out_word0;
  logic [63:0]        out_word1;
  logic [63:0]        out_word2;
  logic [31:0]        out_word3;
  logic               out_capped;
  logic               switch_pending;
  logic               window_switch;
  logic               window_stop_run;
  logic               code_update;
  logic               overlay_step;
  logic               symbol_step;
  logic [3:0]         run_sat;
  logic [11:0]        run_overlay_length;
  logic               issue;
  logic [1:0]         issue_kind;
  logic               issue_switch;
  logic               issue_discard;
  logic [31:0]        theta;
  logic [31:0]        omega;
  logic signed [11:0] chip;
  logic [31:0]        frac;
  logic [31:0]        rate;
  logic [2:0]         sper;
  logic [15:0]        k;
  logic [31:0]        issue_block;
  logic [WRAP_W-1:0]  wrap_lane;
  logic [LANES:0][MULTIPLE_W-1:0] rate_multiple;
  logic [LANES:0][31:0] omega_multiple;
  logic               header_ready;
  logic [31:0]        header_theta;
  logic [31:0]        header_frac;
  logic [31:0]        header_index;
  logic [15:0]        header_k;
  logic [1:0]         credits;
  logic               dump_release;

  // windows
  logic       pilot_ready;
  logic       data_ready;
  logic [WINDOW_BITS-1:0] pilot_bits;
  logic [WINDOW_BITS-1:0] data_bits;
  logic [2:0] overlay_bits;
  logic [2:0] overlay_valid;
  logic [2:0] symbol_bits;
  logic [2:0] symbol_valid;
  logic [3:0] window_next_ready;
  logic [3:0] window_busy;

  // slot stages
  logic         slot_free;
  logic [WRAP_W-1:0] slot_wrap_lane;
  logic         stage_busy;
  logic         slot_valid;
  logic [CHANNEL_W-1:0] slot_channel;
  logic [LANES-1:0] slot_mask;
  logic [4*LANES-1:0] slot_carrier;
  logic [POSITIONS-1:0] slot_pilot;
  logic [POSITIONS-1:0] slot_data;
  logic         slot_dump;
  logic [127:0] slot_header;
  logic         slot_switch;
  logic         slot_discard;

  // datapath
  logic       acc_load;
  logic [CHANNEL_W-1:0] acc_load_channel;
  logic       acc_load_zero;
  logic       acc_ready;
  logic       acc_busy;
  logic       datapath_empty;

  ajuga_scheduler #(.ENGINE(ENGINE)) u_scheduler (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .wcount              (smp_wcount),
    .enable_req          (enable_req),
    .enable_take         (enable_take),
    .park_req            (park_req),
    .park_take           (park_take),
    .active              (active),
    .refused             (refused),
    .parking             (parking),
    .dropped_clear       (dropped_clear),
    .dropped_clear_channel (dropped_clear_channel),
    .st_req              (st_req),
    .st_write            (st_write),
    .st_addr             (scheduler_st_addr),
    .st_wdata            (st_wdata),
    .st_wmask            (st_wmask),
    .st_gnt              (st_gnt),
    .st_rvalid           (st_rvalid),
    .st_rdata            (st_rdata),
    .fwd_valid           (fwd_valid),
    .fwd_addr            (fwd_addr),
    .fwd_data            (fwd_data),
    .fwd_mask            (fwd_mask),
    .run_valid           (run_valid),
    .run_channel         (run_channel),
    .switch_take         (switch_take),
    .release_take        (release_take),
    .out_first_boundary  (out_first_boundary),
    .out_channel         (out_channel),
    .out_word0           (out_word0),
    .out_word1           (out_word1),
    .out_word2           (out_word2),
    .out_word3           (out_word3),
    .out_capped          (out_capped),
    .switch_pending      (switch_pending),
    .switch_issue        (issue & issue_switch),
    .first_issue         (issue & (issue_kind == KIND_FIRST)),
    .loop_done           (loop_done),
    .loop_done_channel   (loop_done_channel),
    .next_locked         (next_locked),
    .next_ready          (next_ready),
    .next_free           (next_free),
    .next_channel        (next_channel),
    .next_block          (next_block),
    .next_age            (next_age),
    .next_word0          (next_word0),
    .next_word1          (next_word1),
    .next_word2          (next_word2),
    .next_word4          (next_word4),
    .next_tag            (next_tag),
    .next_sfrom          (next_sfrom),
    .next_slen           (next_slen),
    .next_sat            (next_sat),
    .next_first_boundary (next_first_boundary),
    .window_start        (window_start),
    .window_stop         (window_stop_next),
    .window_ready        (window_ready),
    .acc_load            (acc_load),
    .acc_load_channel    (acc_load_channel),
    .acc_load_zero       (acc_load_zero),
    .acc_ready           (acc_ready),
    .acc_busy            (acc_busy),
    .busy                (scheduler_busy)
  );

  // the engine addresses its own channels only
  assign st_addr = 9'(scheduler_st_addr);

  ajuga_nco #(.ENGINE(ENGINE)) u_nco (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .wcount              (smp_wcount),
    .ovl_len             (ovl_len),
    .fwd_valid           (fwd_valid),
    .fwd_addr            (fwd_addr),
    .fwd_data            (fwd_data),
    .fwd_mask            (fwd_mask),
    .next_locked         (next_locked),
    .next_ready          (next_ready),
    .next_channel        (next_channel),
    .next_block          (next_block),
    .next_age            (next_age),
    .next_word0          (next_word0),
    .next_word1          (next_word1),
    .next_word2          (next_word2),
    .next_word4          (next_word4),
    .next_tag            (next_tag),
    .next_sfrom          (next_sfrom),
    .next_slen           (next_slen),
    .next_sat            (next_sat),
    .next_first_boundary (next_first_boundary),
    .next_free           (next_free),
    .parking             (parking),
    .run_valid           (run_valid),
    .run_channel         (run_channel),
    .switch_take         (switch_take),
    .release_take        (release_take),
    .out_first_boundary  (out_first_boundary),
    .out_channel         (out_channel),
    .out_word0           (out_word0),
    .out_word1           (out_word1),
    .out_word2           (out_word2),
    .out_word3           (out_word3),
    .out_capped          (out_capped),
    .switch_pending      (switch_pending),
    .window_switch       (window_switch),
    .window_stop         (window_stop_run),
    .code_update         (code_update),
    .overlay_step        (overlay_step),
    .symbol_step         (symbol_step),
    .run_sat             (run_sat),
    .run_overlay_length  (run_overlay_length),
    .pilot_ready         (pilot_ready),
    .data_ready          (data_ready),
    .overlay_valid       (overlay_valid),
    .symbol_valid        (symbol_valid),
    .slot_free           (slot_free),
    .slot_wrap_lane      (slot_wrap_lane),
    .issue               (issue),
    .issue_kind          (issue_kind),
    .issue_switch        (issue_switch),
    .issue_discard       (issue_discard),
    .theta               (theta),
    .omega               (omega),
    .chip                (chip),
    .frac                (frac),
    .rate                (rate),
    .sper                (sper),
    .k                   (k),
    .issue_block         (issue_block),
    .wrap_lane           (wrap_lane),
    .rate_multiple       (rate_multiple),
    .omega_multiple      (omega_multiple),
    .header_ready        (header_ready),
    .header_theta        (header_theta),
    .header_frac         (header_frac),
    .header_index        (header_index),
    .header_k            (header_k),
    .loop_pop            (loop_pop),
    .credits             (credits),
    .dump_release        (dump_release)
  );

  // code readers: pilot 0, data 1, overlay 2, symbol 3
  logic [10:0] next_overlay_length;

  assign next_overlay_length = ovl_len[11 * next_sat +: 11];
  assign window_ready = &window_next_ready;

  ajuga_code_window u_pilot_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .mem_req    (code_req[0]),
    .mem_addr   (code_addr[8:0]),
    .mem_gnt    (code_gnt[0]),
    .mem_rvalid (code_rvalid[0]),
    .mem_rdata  (code_rdata[63:0]),
    .next_start (window_start),
    .next_stop  (window_stop_next),
    .next_sat   (next_sat),
    .next_chip  (next_word2[W2_CHIP_LSB +: 11]),
    .next_ready (window_next_ready[0]),
    .run_switch (window_switch),
    .run_stop   (window_stop_run),
    .run_update (code_update),
    .run_chip   (chip),
    .run_bits   (pilot_bits),
    .run_ready  (pilot_ready),
    .busy       (window_busy[0])
  );

  ajuga_code_window u_data_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .mem_req    (code_req[1]),
    .mem_addr   (code_addr[17:9]),
    .mem_gnt    (code_gnt[1]),
    .mem_rvalid (code_rvalid[1]),
    .mem_rdata  (code_rdata[127:64]),
    .next_start (window_start),
    .next_stop  (window_stop_next),
    .next_sat   (next_sat),
    .next_chip  (next_word2[W2_CHIP_LSB +: 11]),
    .next_ready (window_next_ready[1]),
    .run_switch (window_switch),
    .run_stop   (window_stop_run),
    .run_update (code_update),
    .run_chip   (chip),
    .run_bits   (data_bits),
    .run_ready  (data_ready),
    .busy       (window_busy[1])
  );

  ajuga_bit_window u_overlay_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .mem_req      (code_req[2]),
    .mem_addr     (code_addr[26:18]),
    .mem_gnt      (code_gnt[2]),
    .mem_rvalid   (code_rvalid[2]),
    .mem_rdata    (code_rdata[191:128]),
    .next_start   (window_start),
    .next_stop    (window_stop_next),
    .next_sat     (next_sat),
    .next_index   (next_word2[W2_OVL_LSB +: 11]),
    .next_modulus ({1'b0, next_overlay_length}),
    .next_ready   (window_next_ready[2]),
    .run_switch   (window_switch),
    .run_stop     (window_stop_run),
    .run_step     (overlay_step),
    .run_modulus  (run_overlay_length),
    .run_bits     (overlay_bits),
    .run_valid    (overlay_valid),
    .busy         (window_busy[2])
  );

  ajuga_bit_window u_symbol_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .mem_req      (code_req[3]),
    .mem_addr     (code_addr[35:27]),
    .mem_gnt      (code_gnt[3]),
    .mem_rvalid   (code_rvalid[3]),
    .mem_rdata    (code_rdata[255:192]),
    .next_start   (window_start),
    .next_stop    (window_stop_next),
    .next_sat     (next_sat),
    .next_index   (next_word2[W2_SYM_LSB +: 11]),
    .next_modulus (12'(SYMBOLS)),
    .next_ready   (window_next_ready[3]),
    .run_switch   (window_switch),
    .run_stop     (window_stop_run),
    .run_step     (symbol_step),
    .run_modulus  (12'(SYMBOLS)),
    .run_bits     (symbol_bits),
    .run_valid    (symbol_valid),
    .busy         (window_busy[3])
  );

  ajuga_replica #(.ENGINE(ENGINE)) u_replica (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .wcount         (smp_wcount),
    .smp_write_next (smp_write_next),
    .issue          (issue),
    .issue_kind     (issue_kind),
    .issue_channel  (run_channel),
    .issue_switch   (issue_switch),
    .issue_discard  (issue_discard),
    .theta          (theta),
    .chip           (chip),
    .frac           (frac),
    .rate           (rate),
    .sper           (sper),
    .block          (issue_block),
    .wrap_lane      (wrap_lane),
    .rate_multiple  (rate_multiple),
    .omega_multiple (omega_multiple),
    .header_ready   (header_ready),
    .header_theta   (header_theta),
    .header_frac    (header_frac),
    .header_index   (header_index),
    .header_k       (header_k),
    .pilot_bits     (pilot_bits),
    .data_bits      (data_bits),
    .overlay_bits   (overlay_bits),
    .symbol_bits    (symbol_bits),
    .dropped_clear  (dropped_clear),
    .dropped_clear_channel (dropped_clear_channel),
    .slot_free      (slot_free),
    .slot_wrap_lane (slot_wrap_lane),
    .stage_busy     (stage_busy),
    .slot_valid     (slot_valid),
    .slot_channel   (slot_channel),
    .slot_mask      (slot_mask),
    .slot_carrier   (slot_carrier),
    .slot_pilot     (slot_pilot),
    .slot_data      (slot_data),
    .slot_dump      (slot_dump),
    .slot_header    (slot_header),
    .slot_switch    (slot_switch),
    .slot_discard   (slot_discard),
    .smp_rd_en      (smp_rd_en),
    .smp_rd_addr    (smp_rd_addr),
    .dropped_inc    (dropped_inc)
  );

  ajuga_corr_datapath #(.ENGINE(ENGINE)) u_datapath (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .slot_valid       (slot_valid),
    .slot_channel     (slot_channel),
    .slot_mask        (slot_mask),
    .slot_carrier     (slot_carrier),
    .slot_pilot       (slot_pilot),
    .slot_data        (slot_data),
    .slot_dump        (slot_dump),
    .slot_header      (slot_header),
    .slot_switch      (slot_switch),
    .slot_discard     (slot_discard),
    .smp_raw          (smp_raw),
    .smp_bank         (smp_rd_addr[0]),
    .acc_load         (acc_load),
    .acc_load_channel (acc_load_channel),
    .acc_load_zero    (acc_load_zero),
    .acc_ready        (acc_ready),
    .acc_busy         (acc_busy),
    .acc_men          (acc_men),
    .acc_wen          (acc_wen),
    .acc_addr         (acc_addr),
    .acc_din          (acc_din),
    .acc_dout         (acc_dout),
    .loop_push        (loop_push),
    .loop_entry       (loop_entry),
    .dump_valid       (dump_valid),
    .dump_last        (dump_last),
    .dump_data        (dump_data),
    .dump_ready       (dump_ready),
    .dump_release     (dump_release),
    .lost_inc         (lost_inc),
    .empty            (datapath_empty)
  );

  assign busy_inc = slot_valid;

  // idle: nothing held, nothing asked, nothing in flight
  logic idle_now;

  assign idle_now = ~(|active) & ~(|enable_req) & ~(|park_req) & datapath_empty
                    & (credits == 2'(LOOP_QUEUE_DEPTH)) & ~scheduler_busy & ~(|window_busy)
                    & ~run_valid & ~stage_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= idle_now;
    end
  end

endmodule
