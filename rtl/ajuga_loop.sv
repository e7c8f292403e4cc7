// Ajuga-TRK loop processor

module ajuga_loop
  import ajuga_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [1:0]                push,
  input  logic [2*LOOP_ENTRY_W-1:0] entry,
  output logic [1:0]                pop,
  output logic [1:0]                done,
  output logic [CHANNEL_W-1:0]      done_channel,
  output logic                      st_req,
  output logic                      st_write,
  output logic [STATE_ADDR_W-1:0]   st_addr,
  output logic [63:0]               st_wdata,
  output logic [63:0]               st_wmask,
  input  logic                      st_gnt,
  input  logic                      st_rvalid,
  input  logic [63:0]               st_rdata,
  input  logic [31:0]               k1,
  input  logic [31:0]               k2,
  input  logic [31:0]               k3,
  input  logic [31:0]               f1,
  input  logic [31:0]               f2,
  input  logic [31:0]               kd,
  input  logic [31:0]               kca,
  input  logic [31:0]               carrier_base,
  input  logic [31:0]               code_base,
  output logic                      idle
);

  // entry fields
  localparam int ENTRY_PI_LSB = 0;
  localparam int ENTRY_PQ_LSB = ACC_W;
  localparam int ENTRY_EI_LSB = 2 * ACC_W;
  localparam int ENTRY_EQ_LSB = 3 * ACC_W;
  localparam int ENTRY_LI_LSB = 4 * ACC_W;
  localparam int ENTRY_LQ_LSB = 5 * ACC_W;
  localparam int ENTRY_CHANNEL_LSB = 6 * ACC_W;
  localparam int ENTRY_K_LSB = ENTRY_CHANNEL_LSB + CHANNEL_ID_W;

  // state requests in issue order, after the read of word 5 that goes out with the start
  localparam logic [2:0] REQUEST_READ_INTEGRATORS = 3'd1;
  localparam logic [2:0] REQUEST_READ_STAGED = 3'd2;
  localparam logic [2:0] REQUEST_WRITE_INTEGRATORS = 3'd3;
  localparam logic [2:0] REQUEST_WRITE_RATES = 3'd4;
  localparam logic [2:0] REQUEST_WRITE_PHASE = 3'd5;
  localparam logic [2:0] REQUEST_NONE = 3'd6;

  // filter schedule, one step a cycle; a product takes 4 steps, or 8 when wide
  localparam logic [5:0] STEP_START = 6'd0;       // sum = i2, start K3 pd
  localparam logic [5:0] STEP_F2 = 6'd4;          // add, start F2 fd
  localparam logic [5:0] STEP_I2 = 6'd8;          // add to i2', start K2 pd
  localparam logic [5:0] STEP_SUM_I1 = 6'd9;      // sum = i1 + i2'
  localparam logic [5:0] STEP_F1 = 6'd12;         // add, start F1 fd
  localparam logic [5:0] STEP_I1 = 6'd16;         // add to i1', start K1 pd
  localparam logic [5:0] STEP_SUM_AID = 6'd17;    // sum = aid' + i1'
  localparam logic [5:0] STEP_OFFSET = 6'd20;     // add to nomega - CARRIER_BASE
  localparam logic [5:0] STEP_NOMEGA = 6'd21;     // nomega = CARRIER_BASE + sum, start KCA sum
  localparam logic [5:0] STEP_SUM_CODE = 6'd22;   // sum = CODE_BASE
  localparam logic [5:0] STEP_KD = 6'd29;         // add, start KD dll
  localparam logic [5:0] STEP_LAST = 6'd37;       // add to nrate

  logic [1:0]              queue_valid;

  logic                    busy;
  logic                    busy_next;
  logic                    start;
  logic                    start_engine;
  logic                    last_engine;
  logic                    finish;
  logic [LOOP_ENTRY_W-1:0] head;

  logic [CHANNEL_ID_W-1:0] channel;
  logic [15:0]             tag;
  logic [31:0]             k1_held;
  logic [31:0]             k2_held;
  logic [31:0]             k3_held;
  logic [31:0]             f1_held;
  logic [31:0]             f2_held;
  logic [31:0]             kd_held;
  logic [31:0]             kca_held;
  logic [31:0]             carrier_base_held;
  logic [31:0]             code_base_held;
  logic [1:0]              read_count;
  logic [2:0]              request;
  logic                    request_ready;
  logic                    request_slot_free;

  logic [15:0]             phase_last;
  logic [31:0]             aid;
  logic [31:0]             i1;
  logic [31:0]             i2;
  logic [31:0]             nomega;
  logic [31:0]             sum;

  logic                    filter_running;
  logic [5:0]              filter_step;
  logic                    integrators_done;
  logic                    filter_done;
  logic                    filter_begin;

  logic                    cordic_valid;
  logic [15:0]             phase;
  logic                    code_valid;
  logic [17:0]             dll;

  logic [15:0]             frequency;
  logic [31:0]             phase_ext;
  logic [31:0]             frequency_ext;
  logic [31:0]             dll_ext;

  logic                    multiply;
  logic                    multiply_wide;
  logic [31:0]             gain;
  logic [31:0]             operand;
  logic                    multiplier_done;
  logic [31:0]             product;
  logic                    round_up;

  logic                    accumulate;
  logic                    sum_load;
  logic [31:0]             add_a;
  logic [31:0]             add_b;
  logic                    add_carry;
  logic [31:0]             add_result;

  logic                    entry_clk;
  logic                    word5_read;
  logic                    word6_read;
  logic                    staged_read;
  logic                    i1_update;
  logic                    i2_update;
  logic                    nomega_update;
  logic                    phase_last_clk;
  logic                    aid_clk;
  logic                    i1_clk;
  logic                    i2_clk;
  logic                    sum_clk;
  logic                    nomega_clk;

  // serve the input queues in turn
  assign start = !busy && (|queue_valid);
  assign start_engine = queue_valid[1] && (!queue_valid[0] || !last_engine);

  ajuga_loop_queue u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .entry     (entry),
    .select    (start_engine),
    .remove    (start),
    .not_empty (queue_valid),
    .head      (head)
  );

  assign finish = busy && filter_done && request == REQUEST_NONE && request_slot_free;
  assign busy_next = start || (busy && !finish);

  // track the update, and tell its engine once the last write is granted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      last_engine <= 1'b1;
      pop <= 2'b00;
      done <= 2'b00;
      idle <= 1'b1;
    end else begin
      busy <= busy_next;
      pop <= start ? 2'b01 << start_engine : 2'b00;
      done <= finish ? 2'b01 << channel[CHANNEL_W] : 2'b00;
      if (start) begin
        last_engine <= start_engine;
      end

      // count a push taken at this edge too, and the finish, or the root gate would close on
      // the push or leave done high
      idle <= !busy_next && !finish && !(|queue_valid) && !(|push);
    end
  end

  assign done_channel = channel[CHANNEL_W-1:0];

  // take channel and tag from the entry
  // The gains and bases are taken here too, so that a port write during an update reaches
  // only later updates and every product uses one value of each.
  ajuga_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    channel <= head[ENTRY_CHANNEL_LSB +: CHANNEL_ID_W];
    tag <= head[ENTRY_K_LSB +: 16] + 16'd2;
    k1_held <= k1;
    k2_held <= k2;
    k3_held <= k3;
    f1_held <= f1;
    f2_held <= f2;
    kd_held <= kd;
    kca_held <= kca;
    carrier_base_held <= carrier_base;
    code_base_held <= code_base;
  end

  // start both discriminators from the queue head
  ajuga_cordic u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (start),
    .in_i    (head[ENTRY_PI_LSB +: ACC_W]),
    .in_q    (head[ENTRY_PQ_LSB +: ACC_W]),
    .valid   (cordic_valid),
    .phase   (phase)
  );

  ajuga_code_discriminator u_code_discriminator (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (start),
    .early_i (head[ENTRY_EI_LSB +: ACC_W]),
    .early_q (head[ENTRY_EQ_LSB +: ACC_W]),
    .late_i  (head[ENTRY_LI_LSB +: ACC_W]),
    .late_q  (head[ENTRY_LQ_LSB +: ACC_W]),
    .valid   (code_valid),
    .dll     (dll)
  );

  // issue state requests one at a time, each held until granted
  assign request_slot_free = !st_req || st_gnt;

  always_comb begin
    case (request)
      REQUEST_READ_INTEGRATORS: request_ready = 1'b1;
      REQUEST_READ_STAGED: request_ready = 1'b1;
      REQUEST_WRITE_INTEGRATORS: request_ready = integrators_done;
      REQUEST_WRITE_RATES: request_ready = filter_done;
      REQUEST_WRITE_PHASE: request_ready = 1'b1;
      default: request_ready = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_req <= 1'b0;
      st_write <= 1'b0;
      st_addr <= '0;
      request <= REQUEST_NONE;
    end else if (start) begin
      st_req <= 1'b1;
      st_write <= 1'b0;
      st_addr <= {head[ENTRY_CHANNEL_LSB +: CHANNEL_ID_W], 3'd5};
      request <= REQUEST_READ_INTEGRATORS;
    end else if (busy && request_slot_free) begin
      st_req <= request_ready;
      if (request_ready) begin
        request <= request + 3'd1;
        case (request)
          REQUEST_READ_INTEGRATORS: begin
            st_write <= 1'b0;
            st_addr <= {channel, 3'd6};
          end
          REQUEST_READ_STAGED: begin
            st_write <= 1'b0;
            st_addr <= {channel, 3'd7};
          end
          REQUEST_WRITE_INTEGRATORS: begin
            st_write <= 1'b1;
            st_addr <= {channel, 3'd6};
          end
          // write word 4 before word 5, because the engine takes the rates once it sees the tag
          REQUEST_WRITE_RATES: begin
            st_write <= 1'b1;
            st_addr <= {channel, 3'd4};
          end
          default: begin
            st_write <= 1'b1;
            st_addr <= {channel, 3'd5};
          end
        endcase
      end
    end
  end

  // take write data straight from the loop registers, which hold still until the update ends
  always_comb begin
    case (st_addr[2:0])
      3'd4: st_wdata = {sum, nomega};
      3'd5: st_wdata = {aid, tag, phase};
      default: st_wdata = {i2, i1};
    endcase
  end

  assign st_wmask = LOOP_MASK[st_addr[2:0]];

  // count read data of words 5, 6 and 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= 2'd0;
    end else if (start) begin
      read_count <= 2'd0;
    end else if (st_rvalid) begin
      read_count <= read_count + 2'd1;
    end
  end

  // run the filter once the discriminators and the reads are done
  assign filter_begin = busy && !filter_running && !filter_done && cordic_valid && code_valid && read_count == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_running <= 1'b0;
      filter_step <= 6'd0;
      integrators_done <= 1'b0;
      filter_done <= 1'b0;
    end else if (start) begin
      integrators_done <= 1'b0;
      filter_done <= 1'b0;
    end else if (filter_begin) begin
      filter_running <= 1'b1;
      filter_step <= 6'd0;
    end else if (filter_running) begin
      filter_step <= filter_step + 6'd1;
      if (filter_step == STEP_I1) begin
        integrators_done <= 1'b1;
      end
      if (filter_step == STEP_LAST) begin
        filter_running <= 1'b0;
        filter_done <= 1'b1;
      end
    end
  end

  // extend the multiplier operands
  assign frequency = phase - phase_last;
  assign phase_ext = {{16{phase[15]}}, phase};
  assign frequency_ext = {{16{frequency[15]}}, frequency};
  assign dll_ext = {{14{dll[17]}}, dll};

  // hold the gain of each product for all its steps
  always_comb begin
    if (filter_step < STEP_F2) begin
      gain = k3_held;
    end else if (filter_step < STEP_I2) begin
      gain = f2_held;
    end else if (filter_step < STEP_F1) begin
      gain = k2_held;
    end else if (filter_step < STEP_I1) begin
      gain = f1_held;
    end else if (filter_step < STEP_NOMEGA) begin
      gain = k1_held;
    end else if (filter_step < STEP_KD) begin
      gain = kca_held;
    end else begin
      gain = kd_held;
    end
  end

  // start the products, with the 32-bit operands wide
  always_comb begin
    multiply = 1'b0;
    multiply_wide = 1'b0;
    operand = phase_ext;
    if (filter_running) begin
      case (filter_step)
        STEP_START, STEP_I2, STEP_I1: begin
          multiply = 1'b1;
          operand = phase_ext;
        end
        STEP_F2, STEP_F1: begin
          multiply = 1'b1;
          operand = frequency_ext;
        end
        STEP_NOMEGA: begin
          multiply = 1'b1;
          multiply_wide = 1'b1;
          operand = sum;
        end
        STEP_KD: begin
          multiply = 1'b1;
          multiply_wide = 1'b1;
          operand = dll_ext;
        end
        default: begin
        end
      endcase
    end
  end

  ajuga_multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (multiply),
    .wide         (multiply_wide),
    .multiplicand (gain),
    .multiplier   (operand),
    .done         (multiplier_done),
    .product      (product),
    .round_up     (round_up)
  );

  // share one adder between the filter sums
  always_comb begin
    accumulate = 1'b0;
    sum_load = 1'b0;
    add_a = sum;
    add_b = product;
    if (filter_running) begin
      case (filter_step)
        STEP_F2, STEP_I2, STEP_F1, STEP_I1, STEP_OFFSET, STEP_KD, STEP_LAST: begin
          accumulate = 1'b1;
          sum_load = 1'b1;
        end
        STEP_START: begin
          sum_load = 1'b1;
          add_a = 32'd0;
          add_b = i2;
        end
        STEP_SUM_I1: begin
          sum_load = 1'b1;
          add_a = i1;
          add_b = i2;
        end
        STEP_SUM_AID: begin
          sum_load = 1'b1;
          add_a = aid;
          add_b = i1;
        end
        STEP_NOMEGA: begin
          add_a = carrier_base_held;
          add_b = sum;
        end
        STEP_SUM_CODE: begin
          sum_load = 1'b1;
          add_a = code_base_held;
          add_b = 32'd0;
        end
        default: begin
        end
      endcase
    end
  end

  // round the product up through the carry in
  assign add_carry = accumulate && round_up;
  assign add_result = add_a + add_b + 32'(add_carry);

  // load the loop registers from the state words, then update them in place
  // An update of i1 or i2 lands after a read of word 6 in the same cycle.
  assign word5_read = st_rvalid && read_count == 2'd0;
  assign word6_read = st_rvalid && read_count == 2'd1;
  assign staged_read = st_rvalid && read_count[1] && st_rdata[W7_SFROM_LSB +: 16] == tag;
  assign i1_update = filter_running && filter_step == STEP_I1;
  assign i2_update = filter_running && filter_step == STEP_I2;
  assign nomega_update = filter_running && filter_step == STEP_NOMEGA;

  ajuga_clock_gate u_phase_last_gate (
    .clk         (clk),
    .enable      (word5_read),
    .test_enable (scan_en),
    .gated_clk   (phase_last_clk)
  );

  ajuga_clock_gate u_aid_gate (
    .clk         (clk),
    .enable      (word5_read || staged_read),
    .test_enable (scan_en),
    .gated_clk   (aid_clk)
  );

  ajuga_clock_gate u_i1_gate (
    .clk         (clk),
    .enable      (word6_read || i1_update),
    .test_enable (scan_en),
    .gated_clk   (i1_clk)
  );

  ajuga_clock_gate u_i2_gate (
    .clk         (clk),
    .enable      (word6_read || i2_update),
    .test_enable (scan_en),
    .gated_clk   (i2_clk)
  );

  ajuga_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  ajuga_clock_gate u_nomega_gate (
    .clk         (clk),
    .enable      (nomega_update),
    .test_enable (scan_en),
    .gated_clk   (nomega_clk)
  );

  always_ff @(posedge phase_last_clk) begin
    phase_last <= st_rdata[W5_PD_LSB +: 16];
  end

  always_ff @(posedge aid_clk) begin
    if (word5_read) begin
      aid <= st_rdata[W5_AID_LSB +: 32];
    end else begin
      aid <= st_rdata[W7_SAID_LSB +: 32];
    end
  end

  always_ff @(posedge i1_clk) begin
    i1 <= i1_update ? add_result : st_rdata[31:0];
  end

  always_ff @(posedge i2_clk) begin
    i2 <= i2_update ? add_result : st_rdata[63:32];
  end

  always_ff @(posedge sum_clk) begin
    sum <= add_result;
  end

  always_ff @(posedge nomega_clk) begin
    nomega <= add_result;
  end

  // check write ownership, the product schedule and the read count
  assert property (@(posedge clk) disable iff (!rst_n) !(st_req && st_write) || LOOP_MASK[st_addr[2:0]] != 64'd0);
  assert property (@(posedge clk) disable iff (!rst_n) !accumulate || multiplier_done);
  assert property (@(posedge clk) disable iff (!rst_n) !st_rvalid || (busy && read_count != 2'd3));

endmodule
