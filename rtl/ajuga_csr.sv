// Register port, core side

module ajuga_csr
  import ajuga_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  // crossing from the port clock
  input  logic         cross_req,
  input  logic         cross_tag,
  input  logic         cross_write,
  input  logic [15:0]  cross_addr,
  input  logic [31:0]  cross_wdata,
  output logic         cross_ack,
  output logic         cross_ack_tag,
  output logic [31:0]  cross_rdata,
  // channel state, state controller client 3
  output logic         st_req,
  output logic         st_write,
  output logic [8:0]   st_addr,
  output logic [63:0]  st_wdata,
  output logic [63:0]  st_wmask,
  input  logic         st_gnt,
  input  logic         st_rvalid,
  input  logic [63:0]  st_rdata,
  // code memories, code arbiter client 2
  output logic [3:0]   code_req,
  output logic         code_write,
  output logic [8:0]   code_addr,
  output logic [63:0]  code_wdata,
  output logic [63:0]  code_wmask,
  input  logic [3:0]   code_gnt,
  input  logic [3:0]   code_rvalid,
  input  logic [255:0] code_rdata,
  // engines, channel c in bit c
  output logic [CHANNELS-1:0] enable_req,
  input  logic [CHANNELS-1:0] enable_take,
  output logic [CHANNELS-1:0] park_req,
  input  logic [CHANNELS-1:0] park_take,
  input  logic [CHANNELS-1:0] active,
  input  logic [CHANNELS-1:0] refused,
  input  logic [1:0]   dropped_inc,
  input  logic [1:0]   lost_inc,
  input  logic [1:0]   busy_inc,
  input  logic [1:0]   engine_idle,
  input  logic         loop_idle,
  input  logic [31:0]  wcount0,
  input  logic [31:0]  wcount1,
  // configuration
  output logic [31:0]  k1,
  output logic [31:0]  k2,
  output logic [31:0]  k3,
  output logic [31:0]  f1,
  output logic [31:0]  f2,
  output logic [31:0]  kd,
  output logic [31:0]  kca,
  output logic [31:0]  carrier_base,
  output logic [31:0]  code_base,
  output logic [175:0] ovl_len
);

  // register offsets
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_STATUS = 6'h01;
  localparam logic [5:0] REG_ENABLE_LO = 6'h02;
  localparam logic [5:0] REG_ENABLE_HI = 6'h03;
  localparam logic [5:0] REG_PARK_LO = 6'h04;
  localparam logic [5:0] REG_PARK_HI = 6'h05;
  localparam logic [5:0] REG_ACTIVE_LO = 6'h06;
  localparam logic [5:0] REG_ACTIVE_HI = 6'h07;
  localparam logic [5:0] REG_REFUSED_LO = 6'h08;
  localparam logic [5:0] REG_REFUSED_HI = 6'h09;
  localparam logic [5:0] REG_DROPPED0 = 6'h0A;
  localparam logic [5:0] REG_DROPPED1 = 6'h0B;
  localparam logic [5:0] REG_LOST0 = 6'h0C;
  localparam logic [5:0] REG_LOST1 = 6'h0D;
  localparam logic [5:0] REG_WCOUNT0 = 6'h0E;
  localparam logic [5:0] REG_WCOUNT1 = 6'h0F;
  localparam logic [5:0] REG_K1 = 6'h10;
  localparam logic [5:0] REG_K2 = 6'h11;
  localparam logic [5:0] REG_K3 = 6'h12;
  localparam logic [5:0] REG_F1 = 6'h13;
  localparam logic [5:0] REG_F2 = 6'h14;
  localparam logic [5:0] REG_KD = 6'h15;
  localparam logic [5:0] REG_KCA = 6'h16;
  localparam logic [5:0] REG_CARRIER_BASE = 6'h17;
  localparam logic [5:0] REG_CODE_BASE = 6'h18;
  localparam logic [5:0] REG_ERROR = 6'h19;
  localparam logic [5:0] REG_BUSY0 = 6'h1A;
  localparam logic [5:0] REG_BUSY1 = 6'h1B;

  // channels 32 to 63 exist only with 16 lanes
  localparam bit HI_CHANNELS = CHANNELS > 32;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    MEMORY,
    READ,
    ACK,
    HOLD
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        port_ready;
  logic        serve;
  logic        memory_access;
  logic        answer;
  logic        read_done;
  logic [5:0]  offset;
  logic        is_code;
  logic        is_state;
  logic        is_csr;
  logic        is_ovl_len;
  logic        csr_mapped;
  logic        csr_read_only;
  logic        enabled_channel;
  logic        refuse_write;
  logic        bad_address;
  logic [31:0] csr_value;
  logic        csr_write;

  logic        target_state;
  logic [1:0]  target_memory;
  logic        half;
  logic        write;
  logic [8:0]  word_addr;
  logic [31:0] write_data;
  logic [63:0] half_mask;
  logic [63:0] read_word;
  logic        access_clk;
  logic        rdata_clk;

  logic [CHANNELS-1:0] enabling;
  logic [CHANNELS-1:0] refused_bits;
  logic        refused_write;
  logic        bad_address_flag;
  logic [31:0] dropped [2];
  logic [31:0] lost [2];
  logic [31:0] busy [2];
  logic [31:0] gain [9];
  logic [10:0] overlay_length [16];

  // see the request and the port reset in this clock
  ajuga_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_req),
    .q     (request_seen)
  );

  ajuga_sync u_port_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (port_rst_n),
    .q     (port_ready)
  );

  assign serve = state == IDLE && request_seen && port_ready && !cross_ack;

  // decode the address held by the port side
  assign offset = cross_addr[5:0];
  assign is_code = cross_addr[15:12] == 4'h0;
  assign is_state = cross_addr[15:10] == 6'b000100;
  assign is_csr = cross_addr[15:6] == ADDR_CSR_BASE[15:6];
  assign is_ovl_len = offset[5:4] == 2'b10;
  assign csr_mapped = offset <= REG_BUSY1 || is_ovl_len;
  assign csr_read_only = offset <= REG_STATUS
                      || offset == REG_ACTIVE_LO
                      || (HI_CHANNELS && offset == REG_ACTIVE_HI)
                      || (offset >= REG_DROPPED0 && offset <= REG_WCOUNT1)
                      || offset == REG_BUSY0
                      || offset == REG_BUSY1;

  // The _HI registers cover channels 32 to 63. With fewer channels they stay mapped, read 0 and
  // take writes without effect or error, and the state words of the missing channels are plain
  // memory.
  logic [63:0] active_map;
  logic [63:0] enable_req_map;
  logic [63:0] enabling_map;
  logic [63:0] refused_map;

  assign active_map = 64'(active);
  assign enable_req_map = 64'(enable_req);
  assign enabling_map = 64'(enabling);
  assign refused_map = 64'(refused_bits);

  // refuse port writes of engine and loop words of an enabled channel
  assign enabled_channel = active_map[cross_addr[9:4]]
                         | enable_req_map[cross_addr[9:4]]
                         | enabling_map[cross_addr[9:4]];
  assign refuse_write = is_state && cross_write && cross_addr[3:1] != 3'd7 && enabled_channel;

  assign bad_address = is_csr ? (!csr_mapped || (cross_write && csr_read_only))
                              : !(is_code || is_state);
  assign csr_write = serve && is_csr && cross_write && csr_mapped;

  // answer registers and refused or bad accesses at once, the rest after a memory access
  assign memory_access = is_code || (is_state && !refuse_write);
  assign answer = serve && !memory_access;
  assign read_done = state == READ && (st_rvalid || code_rvalid[target_memory]);

  // read the control and status registers
  always_comb begin
    csr_value = 32'd0;
    if (is_ovl_len) begin
      csr_value = {21'd0, overlay_length[offset[3:0]]};
    end else begin
      case (offset)
        REG_ID: csr_value = ID_VALUE;
        REG_STATUS: csr_value = {29'd0, loop_idle, engine_idle};
        REG_ACTIVE_LO: csr_value = active_map[31:0];
        REG_ACTIVE_HI: csr_value = active_map[63:32];
        REG_REFUSED_LO: csr_value = refused_map[31:0];
        REG_REFUSED_HI: csr_value = refused_map[63:32];
        REG_DROPPED0: csr_value = dropped[0];
        REG_DROPPED1: csr_value = dropped[1];
        REG_LOST0: csr_value = lost[0];
        REG_LOST1: csr_value = lost[1];
        REG_WCOUNT0: csr_value = wcount0;
        REG_WCOUNT1: csr_value = wcount1;
        REG_K1: csr_value = gain[0];
        REG_K2: csr_value = gain[1];
        REG_K3: csr_value = gain[2];
        REG_F1: csr_value = gain[3];
        REG_F2: csr_value = gain[4];
        REG_KD: csr_value = gain[5];
        REG_KCA: csr_value = gain[6];
        REG_CARRIER_BASE: csr_value = gain[7];
        REG_CODE_BASE: csr_value = gain[8];
        REG_ERROR: csr_value = {30'd0, bad_address_flag, refused_write};
        REG_BUSY0: csr_value = busy[0];
        REG_BUSY1: csr_value = busy[1];
        default: csr_value = 32'd0;
      endcase
    end
  end

  // run one transfer at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cross_ack <= 1'b0;
      cross_ack_tag <= 1'b0;
      st_req <= 1'b0;
      code_req <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (answer) begin
            cross_ack_tag <= cross_tag;
            state <= ACK;
          end else if (serve) begin
            state <= SETUP;
          end
        end
        // request the memory a cycle after the access is held
        // The held address, data and mask reach the memories' pins across the die, and are timed
        // over two cycles to them.
        SETUP: begin
          if (!port_ready) begin
            state <= IDLE;
          end else if (target_state) begin
            st_req <= 1'b1;
            state <= MEMORY;
          end else begin
            code_req[target_memory] <= 1'b1;
            state <= MEMORY;
          end
        end
        MEMORY: begin
          if (st_gnt || |code_gnt) begin
            st_req <= 1'b0;
            code_req <= 4'd0;
            if (write) begin
              cross_ack_tag <= cross_tag;
              state <= ACK;
            end else begin
              state <= READ;
            end
          end
        end
        READ: begin
          if (read_done) begin
            cross_ack_tag <= cross_tag;
            state <= ACK;
          end
        end
        ACK: begin
          cross_ack <= 1'b1;
          state <= HOLD;
        end
        HOLD: begin
          if (!request_seen) begin
            cross_ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // hold the memory access
  ajuga_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (serve),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    target_state <= is_state;
    target_memory <= cross_addr[11:10];
    half <= cross_addr[0];
    write <= cross_write;
    word_addr <= cross_addr[9:1];
    write_data <= cross_wdata;
  end

  // check that the held access is one cycle old when a memory is requested
  // The constraints time the held registers to the memories' pins over two cycles.
  assert property (@(posedge clk) disable iff (!rst_n)
    !((st_req && !$past(st_req)) || (|code_req && !$past(|code_req))) || !$past(serve));

  assign half_mask = half ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};

  assign st_write = write;
  assign st_addr = word_addr;
  assign st_wdata = {write_data, write_data};
  assign st_wmask = half_mask;
  assign code_write = write;
  assign code_addr = word_addr;
  assign code_wdata = {write_data, write_data};
  assign code_wmask = half_mask;

  // hold the read data for the port side
  assign read_word = target_state ? st_rdata : code_rdata[64*target_memory +: 64];

  ajuga_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (answer || read_done),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (answer) begin
      cross_rdata <= (is_csr && !cross_write) ? csr_value : 32'd0;
    end else begin
      cross_rdata <= half ? read_word[63:32] : read_word[31:0];
    end
  end

  // keep enable and park requests until the engines take them
  // A taken enable is held until its load sets the channel active or refuses it, so that the
  // channel's words stay protected while the engine reads them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_req <= '0;
      park_req <= '0;
      enabling <= '0;
    end else begin
      enabling <= (enabling | enable_take) & ~active & ~refused;
      enable_req <= (enable_req & ~enable_take)
                  | CHANNELS'((csr_write && offset == REG_ENABLE_LO) ? {32'd0, cross_wdata} : 64'd0)
                  | CHANNELS'((csr_write && offset == REG_ENABLE_HI) ? {cross_wdata, 32'd0} : 64'd0);
      park_req <= (park_req & ~park_take)
                | CHANNELS'((csr_write && offset == REG_PARK_LO) ? {32'd0, cross_wdata} : 64'd0)
                | CHANNELS'((csr_write && offset == REG_PARK_HI) ? {cross_wdata, 32'd0} : 64'd0);
    end
  end

  // keep sticky bits, where a new event wins over a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_bits <= '0;
      refused_write <= 1'b0;
      bad_address_flag <= 1'b0;
    end else begin
      refused_bits <= (refused_bits
                       & ~CHANNELS'((csr_write && offset == REG_REFUSED_LO) ? {32'd0, cross_wdata} : 64'd0)
                       & ~CHANNELS'((csr_write && offset == REG_REFUSED_HI) ? {cross_wdata, 32'd0} : 64'd0))
                    | refused;
      refused_write <= (refused_write && !(csr_write && offset == REG_ERROR && cross_wdata[0]))
                     || (serve && refuse_write);
      bad_address_flag <= (bad_address_flag && !(csr_write && offset == REG_ERROR && cross_wdata[1]))
                        || (serve && bad_address);
    end
  end

  // count engine events
  for (genvar engine = 0; engine < 2; engine++) begin : g_counter
    logic        dropped_clk;
    logic        lost_clk;
    logic        busy_clk;
    logic [31:0] dropped_count;
    logic [31:0] lost_count;
    logic [31:0] busy_count;

    ajuga_clock_gate u_dropped_gate (
      .clk         (clk),
      .enable      (dropped_inc[engine]),
      .test_enable (scan_en),
      .gated_clk   (dropped_clk)
    );

    ajuga_clock_gate u_lost_gate (
      .clk         (clk),
      .enable      (lost_inc[engine]),
      .test_enable (scan_en),
      .gated_clk   (lost_clk)
    );

    ajuga_clock_gate u_busy_gate (
      .clk         (clk),
      .enable      (busy_inc[engine]),
      .test_enable (scan_en),
      .gated_clk   (busy_clk)
    );

    always_ff @(posedge dropped_clk or negedge rst_n) begin
      if (!rst_n) begin
        dropped_count <= 32'd0;
      end else begin
        dropped_count <= dropped_count + 32'd1;
      end
    end

    always_ff @(posedge lost_clk or negedge rst_n) begin
      if (!rst_n) begin
        lost_count <= 32'd0;
      end else begin
        lost_count <= lost_count + 32'd1;
      end
    end

    always_ff @(posedge busy_clk or negedge rst_n) begin
      if (!rst_n) begin
        busy_count <= 32'd0;
      end else begin
        busy_count <= busy_count + 32'd1;
      end
    end

    assign dropped[engine] = dropped_count;
    assign lost[engine] = lost_count;
    assign busy[engine] = busy_count;

    // check that an engine sends no event once it reports idle
    assert property (@(posedge clk) disable iff (!rst_n)
      !engine_idle[engine] || !(dropped_inc[engine] || lost_inc[engine] || busy_inc[engine]
                                || |enable_take[CHANNELS_PER_ENGINE*engine +: CHANNELS_PER_ENGINE]
                                || |park_take[CHANNELS_PER_ENGINE*engine +: CHANNELS_PER_ENGINE]
                                || |refused[CHANNELS_PER_ENGINE*engine +: CHANNELS_PER_ENGINE]));
  end

  // write the configuration registers, each behind its own gate
  for (genvar index = 0; index < 9; index++) begin : g_gain
    logic        gain_clk;
    logic [31:0] value;

    ajuga_clock_gate u_gate (
      .clk         (clk),
      .enable      (csr_write && offset == REG_K1 + 6'(index)),
      .test_enable (scan_en),
      .gated_clk   (gain_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else begin
        value <= cross_wdata;
      end
    end

    assign gain[index] = value;
  end

  for (genvar satellite = 0; satellite < 16; satellite++) begin : g_overlay_length
    logic        length_clk;
    logic [10:0] length;

    ajuga_clock_gate u_gate (
      .clk         (clk),
      .enable      (csr_write && is_ovl_len && offset[3:0] == 4'(satellite)),
      .test_enable (scan_en),
      .gated_clk   (length_clk)
    );

    always_ff @(posedge length_clk or negedge rst_n) begin
      if (!rst_n) begin
        length <= 11'd0;
      end else begin
        length <= cross_wdata[10:0];
      end
    end

    assign overlay_length[satellite] = length;
  end

  assign k1 = gain[0];
  assign k2 = gain[1];
  assign k3 = gain[2];
  assign f1 = gain[3];
  assign f2 = gain[4];
  assign kd = gain[5];
  assign kca = gain[6];
  assign carrier_base = gain[7];
  assign code_base = gain[8];

  for (genvar satellite = 0; satellite < 16; satellite++) begin : g_overlay
    assign ovl_len[11*satellite +: 11] = overlay_length[satellite];
  end

endmodule
