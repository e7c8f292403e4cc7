// Ajuga-TRK accumulator banks

module ajuga_accumulator_bank
  import ajuga_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  switch_issued,
  input  logic                  add_valid,
  input  logic                  add_switch,
  input  logic                  add_discard,
  input  logic                  add_dump,
  input  logic [SUMS*SUM_W-1:0] add_sums,
  output logic [SUMS*ACC_W-1:0] totals,
  input  logic                  load,
  input  logic [CHANNEL_W-1:0]  load_channel,
  input  logic                  load_zero,
  output logic                  ready,
  output logic                  busy,
  output logic                  mem_men,
  output logic                  mem_wen,
  output logic [8:0]            mem_addr,
  output logic [63:0]           mem_din,
  input  logic [63:0]           mem_dout
);

  localparam int PACKED_W = SUMS * ACC_W;
  localparam int SHADOW_W = 16 * 64;

  logic [PACKED_W-1:0] active;
  logic [PACKED_W-1:0] active_next;
  logic [SHADOW_W-1:0] shadow;
  logic                active_zero;
  logic                active_owned;
  logic                shadow_zero;
  logic [CHANNEL_W-1:0] active_channel;
  logic [CHANNEL_W-1:0] shadow_channel;
  logic                switch_pending;
  logic                mem_enable;
  logic                mem_write;
  logic [3:0]          mem_word;
  logic [CHANNEL_W-1:0] mem_channel;
  logic                capture;
  logic                capture_last;
  logic                swap;
  logic                save_start;
  logic                read_start;
  logic                reading;
  logic                mem_enable_next;
  logic                switch_pending_next;
  logic                shadow_shift;
  logic                shadow_clk;

  assign swap = add_valid & add_switch;
  assign save_start = swap & active_owned & ~add_discard;
  assign read_start = load & ~load_zero;
  assign reading = mem_enable & ~mem_write;

  // add the block sums to the active bank or, at a switch, to the shadow
  // A zero flag stands for a bank of zeros, so a dump or a zero load never
  // has to clear 1,008 flops.
  always_comb begin
    for (int i = 0; i < SUMS; i++) begin
      logic [ACC_W-1:0] base;
      logic [SUM_W-1:0] block_sum;
      if (swap) begin
        base = shadow_zero ? '0 : shadow[ACC_W*i +: ACC_W];
      end else begin
        base = active_zero ? '0 : active[ACC_W*i +: ACC_W];
      end
      block_sum = add_sums[SUM_W*i +: SUM_W];
      active_next[ACC_W*i +: ACC_W] = base + {{(ACC_W-SUM_W){block_sum[SUM_W-1]}}, block_sum};
    end
  end

  always_ff @(posedge clk) begin
    active <= active_next;
  end

  assign totals = active;

  // track the owner and the zero state of each bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_zero <= 1'b1;
      active_owned <= 1'b0;
      shadow_zero <= 1'b1;
      active_channel <= '0;
      shadow_channel <= '0;
    end else begin
      if (add_valid) begin
        active_zero <= add_dump;
      end
      if (swap) begin
        active_owned <= 1'b1;
        shadow_zero <= active_zero;
        active_channel <= shadow_channel;
        shadow_channel <= active_channel;
      end else if (load) begin
        shadow_zero <= load_zero;
        shadow_channel <= load_channel;
      end
    end
  end

  // take the old bank at a swap, shift words out for a save and in for a load
  assign shadow_shift = (mem_enable && mem_write) || capture;

  ajuga_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (swap || shadow_shift),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (swap) begin
      shadow <= {{(SHADOW_W-PACKED_W){1'b0}}, active};
    end else begin
      shadow <= {mem_dout, shadow[SHADOW_W-1:64]};
    end
  end

  // sequence 16 writes after a swap, 16 reads after a load
  always_comb begin
    mem_enable_next = mem_enable;
    if (save_start || read_start) begin
      mem_enable_next = 1'b1;
    end else if (mem_word == 4'd15) begin
      mem_enable_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_word <= 4'd0;
      mem_channel <= '0;
      capture <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      mem_enable <= mem_enable_next;
      if (save_start) begin
        mem_write <= 1'b1;
        mem_channel <= active_channel;
      end else if (read_start) begin
        mem_write <= 1'b0;
        mem_channel <= load_channel;
      end
      if (save_start || read_start) begin
        mem_word <= 4'd0;
      end else if (mem_enable) begin
        mem_word <= mem_word + 4'd1;
      end
      capture <= reading;
      capture_last <= reading && mem_word == 4'd15;
    end
  end

  assign mem_men = mem_enable;
  assign mem_wen = mem_write;
  // CHANNELS_PER_ENGINE channels of 16 words
  assign mem_addr = 9'({mem_channel, mem_word});
  assign mem_din = shadow[63:0] & {64{~shadow_zero}};

  // report the shadow bank to the front
  // Busy also covers a switch still in the pipeline, so that no load can
  // overwrite the shadow bank before the swap takes it.
  always_comb begin
    switch_pending_next = switch_pending;
    if (switch_issued) begin
      switch_pending_next = 1'b1;
    end else if (swap) begin
      switch_pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_pending <= 1'b0;
      ready <= 1'b0;
      busy <= 1'b0;
    end else begin
      switch_pending <= switch_pending_next;
      if (load) begin
        ready <= load_zero;
      end else if (switch_issued) begin
        ready <= 1'b0;
      end else if (capture_last) begin
        ready <= 1'b1;
      end
      busy <= switch_pending_next | mem_enable_next | reading;
    end
  end

  // front protocol
  assert property (@(posedge clk) disable iff (!rst_n) !load || (!busy && !switch_pending));
  assert property (@(posedge clk) disable iff (!rst_n) !switch_issued || (ready && !switch_pending));
  assert property (@(posedge clk) disable iff (!rst_n) !(mem_enable && mem_write && capture));

  // a load never reads the slot of the channel whose sums are still in the active bank
  assert property (@(posedge clk) disable iff (!rst_n) !(load && !load_zero && active_owned && load_channel == active_channel));

endmodule
