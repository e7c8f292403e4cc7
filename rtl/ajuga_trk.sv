// Ajuga-TRK tracking array

module ajuga_trk
  import ajuga_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ant0_valid,
  input  logic [31:0]            ant0_data,
  input  logic                   ant1_valid,
  input  logic [31:0]            ant1_data,
  output logic                   dump_tvalid,
  output logic [63:0]            dump_tdata,
  output logic                   dump_tlast,
  input  logic                   dump_tready,
  input  logic                   port_clk,
  input  logic                   port_rst_n,
  input  logic                   port_req,
  input  logic                   port_write,
  input  logic [15:0]            port_addr,
  input  logic [31:0]            port_wdata,
  output logic                   port_ack,
  output logic [31:0]            port_rdata,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam logic [63:0] ALL_BITS = '1;

  // resets
  logic core_rst_n;
  logic dump_rst_n;
  logic port_domain_rst_n;
  logic core_rst_n_port;
  logic port_rst_n_core;

  // clocks
  logic engine0_clk;
  logic engine1_clk;
  logic loop_clk;

  // sample buffers
  logic [31:0]  wcount [2];
  logic [1:0]   write_next;
  logic [1:0]   smp_rd_en;
  logic [READ_ADDR_W-1:0] smp_rd_addr [2];
  logic [127:0] smp_raw [2];
  logic [1:0]   smp_lo_men;
  logic [1:0]   smp_lo_wen;
  logic [1:0]   smp_hi_men;
  logic [1:0]   smp_hi_wen;
  logic [8:0]   smp_lo_addr [2];
  logic [8:0]   smp_hi_addr [2];
  logic [63:0]  smp_lo_din [2];
  logic [63:0]  smp_hi_din [2];
  logic [63:0]  smp_lo_dout [2];
  logic [63:0]  smp_hi_dout [2];

  // code memories
  logic [3:0]   engine_code_req [2];
  logic [35:0]  engine_code_addr [2];
  logic [3:0]   engine_code_gnt [2];
  logic [3:0]   engine_code_rvalid [2];
  logic [255:0] code_rdata;
  logic [3:0]   port_code_req;
  logic         port_code_write;
  logic [8:0]   port_code_addr;
  logic [63:0]  port_code_wdata;
  logic [63:0]  port_code_wmask;
  logic [3:0]   port_code_gnt;
  logic [3:0]   port_code_rvalid;
  logic [3:0]   code_men;
  logic [3:0]   code_wen;
  logic [35:0]  code_addr;
  logic [255:0] code_din;
  logic [255:0] code_bm;
  logic [255:0] code_dout;

  // channel state
  logic [3:0]   st_req;
  logic [3:0]   st_write;
  logic [35:0]  st_addr;
  logic [255:0] st_wdata;
  logic [255:0] st_wmask;
  logic [3:0]   st_gnt;
  logic [3:0]   st_rvalid;
  logic [63:0]  st_rdata;
  logic         fwd_valid;
  logic [8:0]   fwd_addr;
  logic [63:0]  fwd_data;
  logic [63:0]  fwd_mask;
  logic         state_men;
  logic         state_wen;
  logic [8:0]   state_addr;
  logic [63:0]  state_din;
  logic [63:0]  state_bm;
  logic [63:0]  state_dout;

  // loop processor
  logic [STATE_ADDR_W-1:0]       loop_st_addr;
  logic [1:0]                    loop_push;
  logic [2*LOOP_ENTRY_W-1:0]     loop_entry;
  logic [1:0]                    loop_pop;
  logic [1:0]                    loop_done;
  logic [CHANNEL_W-1:0]          loop_done_channel;
  logic                          loop_idle;
  logic [31:0]                   k1;
  logic [31:0]                   k2;
  logic [31:0]                   k3;
  logic [31:0]                   f1;
  logic [31:0]                   f2;
  logic [31:0]                   kd;
  logic [31:0]                   kca;
  logic [31:0]                   carrier_base;
  logic [31:0]                   code_base;

  // dumps
  logic [1:0]   dump_valid;
  logic [127:0] dump_data;
  logic [1:0]   dump_last;
  logic [1:0]   dump_ready;

  // accumulator memories
  logic [1:0]   acc_men;
  logic [1:0]   acc_wen;
  logic [8:0]   acc_addr [2];
  logic [63:0]  acc_din [2];
  logic [63:0]  acc_dout [2];

  // control and status, channel c in bit c
  logic [CHANNELS-1:0] enable_req;
  logic [CHANNELS-1:0] enable_take;
  logic [CHANNELS-1:0] park_req;
  logic [CHANNELS-1:0] park_take;
  logic [CHANNELS-1:0] active;
  logic [CHANNELS-1:0] refused;
  logic [1:0]   dropped_inc;
  logic [1:0]   lost_inc;
  logic [1:0]   busy_inc;
  logic [1:0]   engine_idle;
  logic [175:0] ovl_len;

  // register port crossing
  logic         cross_req;
  logic         cross_tag;
  logic         cross_write;
  logic [15:0]  cross_addr;
  logic [31:0]  cross_wdata;
  logic         cross_ack;
  logic         cross_ack_tag;
  logic [31:0]  cross_rdata;

  // leave the scan chains to the layout
  assign scan_out = '0;

  ajuga_reset u_reset (
    .clk               (clk),
    .port_clk          (port_clk),
    .rst_n             (rst_n),
    .port_rst_n        (port_rst_n),
    .scan_mode         (scan_mode),
    .core_rst_n        (core_rst_n),
    .dump_rst_n        (dump_rst_n),
    .port_domain_rst_n (port_domain_rst_n),
    .core_rst_n_port   (core_rst_n_port),
    .port_rst_n_core   (port_rst_n_core)
  );

  // open each root gate on work or a pending request
  ajuga_clock_gate u_engine0_gate (
    .clk         (clk),
    .enable      (~engine_idle[0] | (|enable_req[CHANNELS_PER_ENGINE-1:0]) | (|park_req[CHANNELS_PER_ENGINE-1:0])),
    .test_enable (scan_en),
    .gated_clk   (engine0_clk)
  );

  ajuga_clock_gate u_engine1_gate (
    .clk         (clk),
    .enable      (~engine_idle[1] | (|enable_req[CHANNELS-1:CHANNELS_PER_ENGINE]) | (|park_req[CHANNELS-1:CHANNELS_PER_ENGINE])),
    .test_enable (scan_en),
    .gated_clk   (engine1_clk)
  );

  ajuga_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (~loop_idle | loop_push[0] | loop_push[1]),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  // sample buffers
  ajuga_sample_buffer u_sample0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .valid      (ant0_valid),
    .data       (ant0_data),
    .wcount     (wcount[0]),
    .write_next (write_next[0]),
    .rd_en      (smp_rd_en[0]),
    .rd_addr    (smp_rd_addr[0]),
    .rd_raw     (smp_raw[0]),
    .lo_men     (smp_lo_men[0]),
    .lo_wen     (smp_lo_wen[0]),
    .hi_men     (smp_hi_men[0]),
    .hi_wen     (smp_hi_wen[0]),
    .lo_addr    (smp_lo_addr[0]),
    .hi_addr    (smp_hi_addr[0]),
    .lo_din     (smp_lo_din[0]),
    .hi_din     (smp_hi_din[0]),
    .lo_dout    (smp_lo_dout[0]),
    .hi_dout    (smp_hi_dout[0])
  );

  ajuga_sample_buffer u_sample1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .valid      (ant1_valid),
    .data       (ant1_data),
    .wcount     (wcount[1]),
    .write_next (write_next[1]),
    .rd_en      (smp_rd_en[1]),
    .rd_addr    (smp_rd_addr[1]),
    .rd_raw     (smp_raw[1]),
    .lo_men     (smp_lo_men[1]),
    .lo_wen     (smp_lo_wen[1]),
    .hi_men     (smp_hi_men[1]),
    .hi_wen     (smp_hi_wen[1]),
    .lo_addr    (smp_lo_addr[1]),
    .hi_addr    (smp_hi_addr[1]),
    .lo_din     (smp_lo_din[1]),
    .hi_din     (smp_hi_din[1]),
    .lo_dout    (smp_lo_dout[1]),
    .hi_dout    (smp_hi_dout[1])
  );

  ajuga_sram u_smp0_lo (
    .clk  (clk),
    .men  (smp_lo_men[0]),
    .wen  (smp_lo_wen[0]),
    .addr (smp_lo_addr[0]),
    .din  (smp_lo_din[0]),
    .bm   (ALL_BITS),
    .dout (smp_lo_dout[0])
  );

  ajuga_sram u_smp0_hi (
    .clk  (clk),
    .men  (smp_hi_men[0]),
    .wen  (smp_hi_wen[0]),
    .addr (smp_hi_addr[0]),
    .din  (smp_hi_din[0]),
    .bm   (ALL_BITS),
    .dout (smp_hi_dout[0])
  );

  ajuga_sram u_smp1_lo (
    .clk  (clk),
    .men  (smp_lo_men[1]),
    .wen  (smp_lo_wen[1]),
    .addr (smp_lo_addr[1]),
    .din  (smp_lo_din[1]),
    .bm   (ALL_BITS),
    .dout (smp_lo_dout[1])
  );

  ajuga_sram u_smp1_hi (
    .clk  (clk),
    .men  (smp_hi_men[1]),
    .wen  (smp_hi_wen[1]),
    .addr (smp_hi_addr[1]),
    .din  (smp_hi_din[1]),
    .bm   (ALL_BITS),
    .dout (smp_hi_dout[1])
  );

  // correlator engines
  ajuga_engine #(.ENGINE(0)) u_engine0 (
    .clk            (engine0_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .smp_wcount     (wcount[0]),
    .smp_write_next (write_next[0]),
    .smp_rd_en      (smp_rd_en[0]),
    .smp_rd_addr    (smp_rd_addr[0]),
    .smp_raw        (smp_raw[0]),
    .code_req       (engine_code_req[0]),
    .code_addr      (engine_code_addr[0]),
    .code_gnt       (engine_code_gnt[0]),
    .code_rvalid    (engine_code_rvalid[0]),
    .code_rdata     (code_rdata),
    .st_req         (st_req[0]),
    .st_write       (st_write[0]),
    .st_addr        (st_addr[8:0]),
    .st_wdata       (st_wdata[63:0]),
    .st_wmask       (st_wmask[63:0]),
    .st_gnt         (st_gnt[0]),
    .st_rvalid      (st_rvalid[0]),
    .st_rdata       (st_rdata),
    .fwd_valid      (fwd_valid),
    .fwd_addr       (fwd_addr),
    .fwd_data       (fwd_data),
    .fwd_mask       (fwd_mask),
    .loop_push      (loop_push[0]),
    .loop_entry     (loop_entry[LOOP_ENTRY_W-1:0]),
    .loop_pop       (loop_pop[0]),
    .loop_done      (loop_done[0]),
    .loop_done_channel (loop_done_channel),
    .dump_valid     (dump_valid[0]),
    .dump_data      (dump_data[63:0]),
    .dump_last      (dump_last[0]),
    .dump_ready     (dump_ready[0]),
    .acc_men        (acc_men[0]),
    .acc_wen        (acc_wen[0]),
    .acc_addr       (acc_addr[0]),
    .acc_din        (acc_din[0]),
    .acc_dout       (acc_dout[0]),
    .enable_req     (enable_req[CHANNELS_PER_ENGINE-1:0]),
    .enable_take    (enable_take[CHANNELS_PER_ENGINE-1:0]),
    .park_req       (park_req[CHANNELS_PER_ENGINE-1:0]),
    .park_take      (park_take[CHANNELS_PER_ENGINE-1:0]),
    .active         (active[CHANNELS_PER_ENGINE-1:0]),
    .refused        (refused[CHANNELS_PER_ENGINE-1:0]),
    .dropped_inc    (dropped_inc[0]),
    .lost_inc       (lost_inc[0]),
    .busy_inc       (busy_inc[0]),
    .idle           (engine_idle[0]),
    .ovl_len        (ovl_len)
  );

  ajuga_engine #(.ENGINE(1)) u_engine1 (
    .clk            (engine1_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .smp_wcount     (wcount[1]),
    .smp_write_next (write_next[1]),
    .smp_rd_en      (smp_rd_en[1]),
    .smp_rd_addr    (smp_rd_addr[1]),
    .smp_raw        (smp_raw[1]),
    .code_req       (engine_code_req[1]),
    .code_addr      (engine_code_addr[1]),
    .code_gnt       (engine_code_gnt[1]),
    .code_rvalid    (engine_code_rvalid[1]),
    .code_rdata     (code_rdata),
    .st_req         (st_req[1]),
    .st_write       (st_write[1]),
    .st_addr        (st_addr[17:9]),
    .st_wdata       (st_wdata[127:64]),
    .st_wmask       (st_wmask[127:64]),
    .st_gnt         (st_gnt[1]),
    .st_rvalid      (st_rvalid[1]),
    .st_rdata       (st_rdata),
    .fwd_valid      (fwd_valid),
    .fwd_addr       (fwd_addr),
    .fwd_data       (fwd_data),
    .fwd_mask       (fwd_mask),
    .loop_push      (loop_push[1]),
    .loop_entry     (loop_entry[2*LOOP_ENTRY_W-1:LOOP_ENTRY_W]),
    .loop_pop       (loop_pop[1]),
    .loop_done      (loop_done[1]),
    .loop_done_channel (loop_done_channel),
    .dump_valid     (dump_valid[1]),
    .dump_data      (dump_data[127:64]),
    .dump_last      (dump_last[1]),
    .dump_ready     (dump_ready[1]),
    .acc_men        (acc_men[1]),
    .acc_wen        (acc_wen[1]),
    .acc_addr       (acc_addr[1]),
    .acc_din        (acc_din[1]),
    .acc_dout       (acc_dout[1]),
    .enable_req     (enable_req[CHANNELS-1:CHANNELS_PER_ENGINE]),
    .enable_take    (enable_take[CHANNELS-1:CHANNELS_PER_ENGINE]),
    .park_req       (park_req[CHANNELS-1:CHANNELS_PER_ENGINE]),
    .park_take      (park_take[CHANNELS-1:CHANNELS_PER_ENGINE]),
    .active         (active[CHANNELS-1:CHANNELS_PER_ENGINE]),
    .refused        (refused[CHANNELS-1:CHANNELS_PER_ENGINE]),
    .dropped_inc    (dropped_inc[1]),
    .lost_inc       (lost_inc[1]),
    .busy_inc       (busy_inc[1]),
    .idle           (engine_idle[1]),
    .ovl_len        (ovl_len)
  );

  // accumulator memories, written whole
  ajuga_sram u_acc0 (
    .clk  (engine0_clk),
    .men  (acc_men[0]),
    .wen  (acc_wen[0]),
    .addr (acc_addr[0]),
    .din  (acc_din[0]),
    .bm   (ALL_BITS),
    .dout (acc_dout[0])
  );

  ajuga_sram u_acc1 (
    .clk  (engine1_clk),
    .men  (acc_men[1]),
    .wen  (acc_wen[1]),
    .addr (acc_addr[1]),
    .din  (acc_din[1]),
    .bm   (ALL_BITS),
    .dout (acc_dout[1])
  );

  // code, overlay and symbol memories
  ajuga_code_mem u_code_mem (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .engine0_req    (engine_code_req[0]),
    .engine0_addr   (engine_code_addr[0]),
    .engine0_gnt    (engine_code_gnt[0]),
    .engine0_rvalid (engine_code_rvalid[0]),
    .engine1_req    (engine_code_req[1]),
    .engine1_addr   (engine_code_addr[1]),
    .engine1_gnt    (engine_code_gnt[1]),
    .engine1_rvalid (engine_code_rvalid[1]),
    .port_req       (port_code_req),
    .port_write     (port_code_write),
    .port_addr      (port_code_addr),
    .port_wdata     (port_code_wdata),
    .port_wmask     (port_code_wmask),
    .port_gnt       (port_code_gnt),
    .port_rvalid    (port_code_rvalid),
    .rdata          (code_rdata),
    .mem_men        (code_men),
    .mem_wen        (code_wen),
    .mem_addr       (code_addr),
    .mem_din        (code_din),
    .mem_bm         (code_bm),
    .mem_dout       (code_dout)
  );

  ajuga_sram u_pcode (
    .clk  (clk),
    .men  (code_men[0]),
    .wen  (code_wen[0]),
    .addr (code_addr[8:0]),
    .din  (code_din[63:0]),
    .bm   (code_bm[63:0]),
    .dout (code_dout[63:0])
  );

  ajuga_sram u_dcode (
    .clk  (clk),
    .men  (code_men[1]),
    .wen  (code_wen[1]),
    .addr (code_addr[17:9]),
    .din  (code_din[127:64]),
    .bm   (code_bm[127:64]),
    .dout (code_dout[127:64])
  );

  ajuga_sram u_ovl (
    .clk  (clk),
    .men  (code_men[2]),
    .wen  (code_wen[2]),
    .addr (code_addr[26:18]),
    .din  (code_din[191:128]),
    .bm   (code_bm[191:128]),
    .dout (code_dout[191:128])
  );

  ajuga_sram u_sym (
    .clk  (clk),
    .men  (code_men[3]),
    .wen  (code_wen[3]),
    .addr (code_addr[35:27]),
    .din  (code_din[255:192]),
    .bm   (code_bm[255:192]),
    .dout (code_dout[255:192])
  );

  // channel state memory
  ajuga_state_ctrl u_state_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .client_req    (st_req),
    .client_write  (st_write),
    .client_addr   (st_addr),
    .client_wdata  (st_wdata),
    .client_wmask  (st_wmask),
    .client_gnt    (st_gnt),
    .client_rvalid (st_rvalid),
    .rdata         (st_rdata),
    .fwd_valid     (fwd_valid),
    .fwd_addr      (fwd_addr),
    .fwd_data      (fwd_data),
    .fwd_mask      (fwd_mask),
    .mem_men       (state_men),
    .mem_wen       (state_wen),
    .mem_addr      (state_addr),
    .mem_din       (state_din),
    .mem_bm        (state_bm),
    .mem_dout      (state_dout)
  );

  ajuga_sram u_state (
    .clk  (clk),
    .men  (state_men),
    .wen  (state_wen),
    .addr (state_addr),
    .din  (state_din),
    .bm   (state_bm),
    .dout (state_dout)
  );

  // loop processor
  ajuga_loop u_loop (
    .clk          (loop_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .push         (loop_push),
    .entry        (loop_entry),
    .pop          (loop_pop),
    .done         (loop_done),
    .done_channel (loop_done_channel),
    .st_req       (st_req[2]),
    .st_write     (st_write[2]),
    .st_addr      (loop_st_addr),
    .st_wdata     (st_wdata[191:128]),
    .st_wmask     (st_wmask[191:128]),
    .st_gnt       (st_gnt[2]),
    .st_rvalid    (st_rvalid[2]),
    .st_rdata     (st_rdata),
    .k1           (k1),
    .k2           (k2),
    .k3           (k3),
    .f1           (f1),
    .f2           (f2),
    .kd           (kd),
    .kca          (kca),
    .carrier_base (carrier_base),
    .code_base    (code_base),
    .idle         (loop_idle)
  );

  // the loop processor addresses the channels of the engines only
  assign st_addr[26:18] = 9'(loop_st_addr);

  // dump stream
  ajuga_dump_streamer u_dump (
    .clk          (clk),
    .rst_n        (dump_rst_n),
    .scan_en      (scan_en),
    .engine_valid (dump_valid),
    .engine_data  (dump_data),
    .engine_last  (dump_last),
    .engine_ready (dump_ready),
    .dump_tvalid  (dump_tvalid),
    .dump_tdata   (dump_tdata),
    .dump_tlast   (dump_tlast),
    .dump_tready  (dump_tready)
  );

  // register port
  ajuga_port u_port (
    .port_clk      (port_clk),
    .port_rst_n    (port_domain_rst_n),
    .core_ready    (core_rst_n_port),
    .scan_en       (scan_en),
    .port_req      (port_req),
    .port_write    (port_write),
    .port_addr     (port_addr),
    .port_wdata    (port_wdata),
    .port_ack      (port_ack),
    .port_rdata    (port_rdata),
    .cross_req     (cross_req),
    .cross_tag     (cross_tag),
    .cross_write   (cross_write),
    .cross_addr    (cross_addr),
    .cross_wdata   (cross_wdata),
    .cross_ack     (cross_ack),
    .cross_ack_tag (cross_ack_tag),
    .cross_rdata   (cross_rdata)
  );

  ajuga_csr u_csr (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (port_rst_n_core),
    .scan_en       (scan_en),
    .cross_req     (cross_req),
    .cross_tag     (cross_tag),
    .cross_write   (cross_write),
    .cross_addr    (cross_addr),
    .cross_wdata   (cross_wdata),
    .cross_ack     (cross_ack),
    .cross_ack_tag (cross_ack_tag),
    .cross_rdata   (cross_rdata),
    .st_req        (st_req[3]),
    .st_write      (st_write[3]),
    .st_addr       (st_addr[35:27]),
    .st_wdata      (st_wdata[255:192]),
    .st_wmask      (st_wmask[255:192]),
    .st_gnt        (st_gnt[3]),
    .st_rvalid     (st_rvalid[3]),
    .st_rdata      (st_rdata),
    .code_req      (port_code_req),
    .code_write    (port_code_write),
    .code_addr     (port_code_addr),
    .code_wdata    (port_code_wdata),
    .code_wmask    (port_code_wmask),
    .code_gnt      (port_code_gnt),
    .code_rvalid   (port_code_rvalid),
    .code_rdata    (code_rdata),
    .enable_req    (enable_req),
    .enable_take   (enable_take),
    .park_req      (park_req),
    .park_take     (park_take),
    .active        (active),
    .refused       (refused),
    .dropped_inc   (dropped_inc),
    .lost_inc      (lost_inc),
    .busy_inc      (busy_inc),
    .engine_idle   (engine_idle),
    .loop_idle     (loop_idle),
    .wcount0       (wcount[0]),
    .wcount1       (wcount[1]),
    .k1            (k1),
    .k2            (k2),
    .k3            (k3),
    .f1            (f1),
    .f2            (f2),
    .kd            (kd),
    .kca           (kca),
    .carrier_base  (carrier_base),
    .code_base     (code_base),
    .ovl_len       (ovl_len)
  );

endmodule
