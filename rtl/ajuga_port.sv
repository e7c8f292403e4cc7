// Register port, port clock side

module ajuga_port (
  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic        core_ready,
  input  logic        scan_en,
  // host handshake
  input  logic        port_req,
  input  logic        port_write,
  input  logic [15:0] port_addr,
  input  logic [31:0] port_wdata,
  output logic        port_ack,
  output logic [31:0] port_rdata,
  // crossing to the core clock
  output logic        cross_req,
  output logic        cross_tag,
  output logic        cross_write,
  output logic [15:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic        cross_ack_tag,
  input  logic [31:0] cross_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT,
    DONE
  } state_t;

  // A core reset that falls before port_ack rises reaches core_ready by the second port_clk edge
  // after the acknowledge. The clk side takes at most three clk edges and the crossing 8 ns, less
  // than one port_clk period, and the port side two edges.
  localparam logic [1:0] WATCH_CYCLES = 2'd3;

  state_t     state;
  logic       ack_seen;
  logic       ack_tag_seen;
  logic       start;
  logic       again;
  logic       match;
  logic       finish;
  logic [1:0] watch;
  logic       repeat_due;
  logic       repeating;
  logic       hold_clk;
  logic       rdata_clk;

  // see the acknowledge in this clock
  ajuga_sync #(.WIDTH(2)) u_ack_sync (
    .clk   (port_clk),
    .rst_n (port_rst_n),
    .d     ({cross_ack_tag, cross_ack}),
    .q     ({ack_tag_seen, ack_seen})
  );

  // start a host access once both domains are out of reset, the last acknowledge is gone and the
  // last access is no longer watched, or repeat the last access once the core is out of reset
  assign start = state == IDLE && port_req && core_ready && !ack_seen && !repeat_due && watch <= 2'd1;
  assign again = state == IDLE && repeat_due && core_ready && !ack_seen;
  assign match = ack_seen && ack_tag_seen == cross_tag;
  assign finish = state == WAIT && match && core_ready;

  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      state <= IDLE;
      cross_req <= 1'b0;
      port_ack <= 1'b0;
      repeating <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start || again) begin
            repeating <= again;
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          cross_req <= 1'b1;
          state <= WAIT;
        end
        WAIT: begin
          if (finish) begin
            cross_req <= 1'b0;
            if (repeating) begin
              state <= IDLE;
            end else begin
              port_ack <= 1'b1;
              state <= DONE;
            end
          end
        end
        DONE: begin
          if (!port_req) begin
            port_ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // watch each access for a core reset after its acknowledge
  // The port sees rst_n only through core_ready, so a core reset that fell just before port_ack
  // rose shows here within WATCH_CYCLES. It may have undone the access, which is then carried out
  // again, from the held transfer and without an acknowledge, once the core is out of reset.
  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      watch <= 2'd0;
      repeat_due <= 1'b0;
    end else begin
      if (finish) begin
        watch <= WATCH_CYCLES;
      end else if (watch != 2'd0) begin
        watch <= watch - 2'd1;
      end
      if (watch != 2'd0 && !core_ready) begin
        repeat_due <= 1'b1;
      end else if (again) begin
        repeat_due <= 1'b0;
      end
    end
  end

  // hold the transfer, tagged apart from the acknowledge still in the core
  ajuga_clock_gate u_hold_gate (
    .clk         (port_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    cross_tag <= ~ack_tag_seen;
    cross_write <= port_write;
    cross_addr <= port_addr;
    cross_wdata <= port_wdata;
  end

  // take the read data with the matching acknowledge of a host access
  ajuga_clock_gate u_rdata_gate (
    .clk         (port_clk),
    .enable      (finish && !repeating),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    port_rdata <= cross_rdata;
  end

endmodule
