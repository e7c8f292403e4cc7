// Channel state controller

module ajuga_state_ctrl
  import ajuga_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // clients: 0 engine 0, 1 engine 1, 2 loop processor, 3 register port
  input  logic [3:0]   client_req,
  input  logic [3:0]   client_write,
  input  logic [35:0]  client_addr,
  input  logic [255:0] client_wdata,
  input  logic [255:0] client_wmask,
  output logic [3:0]   client_gnt,
  output logic [3:0]   client_rvalid,
  output logic [63:0]  rdata,
  // forwarded writes of the loop processor and the register port
  output logic         fwd_valid,
  output logic [8:0]   fwd_addr,
  output logic [63:0]  fwd_data,
  output logic [63:0]  fwd_mask,
  // memory pins
  output logic         mem_men,
  output logic         mem_wen,
  output logic [8:0]   mem_addr,
  output logic [63:0]  mem_din,
  output logic [63:0]  mem_bm,
  input  logic [63:0]  mem_dout
);

  logic [3:0]  gnt;
  logic [3:0]  read_stage1;
  logic [3:0]  read_stage2;
  logic [3:0]  read_stage3;
  logic        pin_men;
  logic        pin_wen;
  logic [8:0]  pin_addr;
  logic [63:0] pin_din;
  logic [1:0]  pin_halves;
  logic [1:0]  mem_halves;
  logic        forward;
  logic        forward_stage1;
  logic        forward_stage2;
  logic [8:0]  forward_addr2;
  logic [63:0] forward_data2;
  logic [1:0]  forward_halves2;
  logic [8:0]  forward_addr1;
  logic [63:0] forward_data1;
  logic [1:0]  forward_halves1;
  logic [1:0]  fwd_halves;
  logic        forward_clk1;
  logic        forward_clk2;
  logic        forward_clk3;

  ajuga_round_robin #(.CLIENTS(4)) u_arbiter (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (client_req),
    .gnt   (gnt)
  );

  assign client_gnt = gnt;

  // select the granted request
  // Every client masks whole 32-bit halves, so only mask bits 0 and 32 are taken.
  always_comb begin
    pin_men = |gnt;
    pin_wen = 1'b0;
    pin_addr = client_addr[8:0];
    pin_din = client_wdata[63:0];
    pin_halves = {client_wmask[32], client_wmask[0]};
    for (int client = 1; client < 4; client++) begin
      if (gnt[client]) begin
        pin_addr = client_addr[9*client +: 9];
        pin_din = client_wdata[64*client +: 64];
        pin_halves = {client_wmask[64*client+32], client_wmask[64*client]};
      end
    end
    for (int client = 0; client < 4; client++) begin
      if (gnt[client] && client_write[client]) begin
        pin_wen = 1'b1;
      end
    end
  end

  // register the granted request at the macro pins
  // The clients sit across the die from the memory, and the arbitration, the select and that
  // distance did not fit one cycle ahead of the macro's setup time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
    end else begin
      mem_men <= pin_men;
      mem_wen <= pin_wen;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= pin_addr;
    mem_din <= pin_din;
    mem_halves <= pin_halves;
  end

  assign mem_bm = {{32{mem_halves[1]}}, {32{mem_halves[0]}}};

  // track reads to their data cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 4'd0;
      read_stage2 <= 4'd0;
      read_stage3 <= 4'd0;
    end else begin
      read_stage1 <= gnt & ~client_write;
      read_stage2 <= read_stage1;
      read_stage3 <= read_stage2;
    end
  end

  // capture the macro output in every cycle
  // The macro holds its output between reads, and the 6.42 ns read leaves no room for an enable mux.
  always_ff @(posedge clk) begin
    rdata <= mem_dout;
  end

  assign client_rvalid = read_stage3;

  // forward loop and port writes three cycles after the grant, with the read data
  assign forward = |(gnt[3:2] & client_write[3:2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_stage1 <= 1'b0;
      forward_stage2 <= 1'b0;
      fwd_valid <= 1'b0;
    end else begin
      forward_stage1 <= forward;
      forward_stage2 <= forward_stage1;
      fwd_valid <= forward_stage2;
    end
  end

  // clock each forward stage only when it takes a write
  ajuga_clock_gate u_forward_gate1 (
    .clk         (clk),
    .enable      (forward),
    .test_enable (scan_en),
    .gated_clk   (forward_clk1)
  );

  ajuga_clock_gate u_forward_gate2 (
    .clk         (clk),
    .enable      (forward_stage1),
    .test_enable (scan_en),
    .gated_clk   (forward_clk2)
  );

  ajuga_clock_gate u_forward_gate3 (
    .clk         (clk),
    .enable      (forward_stage2),
    .test_enable (scan_en),
    .gated_clk   (forward_clk3)
  );

  always_ff @(posedge forward_clk1) begin
    forward_addr1 <= pin_addr;
    forward_data1 <= pin_din;
    forward_halves1 <= pin_halves;
  end

  always_ff @(posedge forward_clk2) begin
    forward_addr2 <= forward_addr1;
    forward_data2 <= forward_data1;
    forward_halves2 <= forward_halves1;
  end

  always_ff @(posedge forward_clk3) begin
    fwd_addr <= forward_addr2;
    fwd_data <= forward_data2;
    fwd_halves <= forward_halves2;
  end

  assign fwd_mask = {{32{fwd_halves[1]}}, {32{fwd_halves[0]}}};

  // check that every granted write masks whole halves
  for (genvar client = 0; client < 4; client++) begin : g_halves
    logic [63:0] mask;

    assign mask = client_wmask[64*client +: 64];

    assert property (@(posedge clk) disable iff (!rst_n)
      !(gnt[client] && client_write[client]) || mask == {{32{mask[32]}}, {32{mask[0]}}});
  end

  // check field ownership of engine and loop writes
  for (genvar client = 0; client < 3; client++) begin : g_owner
    logic [2:0]  word;
    logic [63:0] mask;
    logic [63:0] allowed;

    assign word = client_addr[9*client +: 3];
    assign mask = client_wmask[64*client +: 64];
    assign allowed = (client == 2) ? LOOP_MASK[word] : ENGINE_MASK[word];

    assert property (@(posedge clk) disable iff (!rst_n)
      !(gnt[client] && client_write[client]) || (mask & ~allowed) == 64'd0);
  end

endmodule
