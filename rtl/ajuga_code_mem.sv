// Code memory arbiter

module ajuga_code_mem (
  input  logic         clk,
  input  logic         rst_n,
  // engine 0 readers
  input  logic [3:0]   engine0_req,
  input  logic [35:0]  engine0_addr,
  output logic [3:0]   engine0_gnt,
  output logic [3:0]   engine0_rvalid,
  // engine 1 readers
  input  logic [3:0]   engine1_req,
  input  logic [35:0]  engine1_addr,
  output logic [3:0]   engine1_gnt,
  output logic [3:0]   engine1_rvalid,
  // register port
  input  logic [3:0]   port_req,
  input  logic         port_write,
  input  logic [8:0]   port_addr,
  input  logic [63:0]  port_wdata,
  input  logic [63:0]  port_wmask,
  output logic [3:0]   port_gnt,
  output logic [3:0]   port_rvalid,
  // read data of every memory, shared by the clients
  output logic [255:0] rdata,
  // memory pins, memory m in slice m
  output logic [3:0]   mem_men,
  output logic [3:0]   mem_wen,
  output logic [35:0]  mem_addr,
  output logic [255:0] mem_din,
  output logic [255:0] mem_bm,
  input  logic [255:0] mem_dout
);

  for (genvar m = 0; m < 4; m++) begin : g_memory
    logic [2:0] req;
    logic [2:0] gnt;
    logic [2:0] read_stage1;
    logic [2:0] read_stage2;

    assign req = {port_req[m], engine1_req[m], engine0_req[m]};

    ajuga_round_robin #(.CLIENTS(3)) u_arbiter (
      .clk   (clk),
      .rst_n (rst_n),
      .req   (req),
      .gnt   (gnt)
    );

    assign engine0_gnt[m] = gnt[0];
    assign engine1_gnt[m] = gnt[1];
    assign port_gnt[m] = gnt[2];

    // drive the granted request onto the macro pins
    always_comb begin
      mem_men[m] = |gnt;
      mem_wen[m] = gnt[2] & port_write;
      mem_din[64*m +: 64] = port_wdata;
      mem_bm[64*m +: 64] = port_wmask;
      if (gnt[2]) begin
        mem_addr[9*m +: 9] = port_addr;
      end else if (gnt[1]) begin
        mem_addr[9*m +: 9] = engine1_addr[9*m +: 9];
      end else begin
        mem_addr[9*m +: 9] = engine0_addr[9*m +: 9];
      end
    end

    // track reads to their data cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_stage1 <= 3'd0;
        read_stage2 <= 3'd0;
      end else begin
        read_stage1 <= gnt & ~{port_write, 2'b00};
        read_stage2 <= read_stage1;
      end
    end

    // capture the macro output in every cycle
    // The macro holds its output between reads, and the 6.42 ns read leaves no room for an enable mux.
    always_ff @(posedge clk) begin
      rdata[64*m +: 64] <= mem_dout[64*m +: 64];
    end

    assign engine0_rvalid[m] = read_stage2[0];
    assign engine1_rvalid[m] = read_stage2[1];
    assign port_rvalid[m] = read_stage2[2];
  end

endmodule
