// Register port, port clock side

module ajuga_port (
  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic        core_rst_n,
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

  state_t state;
  logic   core_ready;
  logic   ack_rst_n;
  logic   ack_seen;
  logic   ack_tag_seen;
  logic   start;
  logic   match;
  logic   finish;
  logic   hold_clk;
  logic   rdata_clk;

  // see the core reset and the acknowledge in this clock
  ajuga_sync u_core_ready_sync (
    .clk   (port_clk),
    .rst_n (port_rst_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  // clear acknowledges in flight when the core resets, so that the core repeats the access
  assign ack_rst_n = port_rst_n & core_rst_n;

  ajuga_sync #(.WIDTH(2)) u_ack_sync (
    .clk   (port_clk),
    .rst_n (ack_rst_n),
    .d     ({cross_ack_tag, cross_ack}),
    .q     ({ack_tag_seen, ack_seen})
  );

  // start once both domains are out of reset and the last acknowledge is gone
  assign start = state == IDLE && port_req && core_ready && !ack_seen;
  assign match = ack_seen && ack_tag_seen == cross_tag;
  assign finish = state == WAIT && match;

  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      state <= IDLE;
      cross_req <= 1'b0;
      port_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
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
            port_ack <= 1'b1;
            state <= DONE;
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

  // take the read data with the matching acknowledge
  ajuga_clock_gate u_rdata_gate (
    .clk         (port_clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    port_rdata <= cross_rdata;
  end

endmodule
