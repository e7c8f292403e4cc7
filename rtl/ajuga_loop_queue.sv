// Ajuga-TRK loop input queues

module ajuga_loop_queue
  import ajuga_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [1:0]                push,
  input  logic [2*LOOP_ENTRY_W-1:0] entry,
  input  logic                      select,
  input  logic                      remove,
  output logic [1:0]                not_empty,
  output logic [LOOP_ENTRY_W-1:0]   head
);

  localparam int DEPTH = LOOP_QUEUE_DEPTH;
  localparam int POINTER_W = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [LOOP_ENTRY_W-1:0] slot [2][DEPTH];
  logic [POINTER_W-1:0]    write_pointer [2];
  logic [POINTER_W-1:0]    read_pointer [2];
  logic [COUNT_W-1:0]      count [2];
  logic [1:0]              taken;

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    return pointer == POINTER_W'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  assign taken = remove ? 2'b01 << select : 2'b00;

  for (genvar e = 0; e < 2; e++) begin : g_engine
    // advance the pointers and count entries
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[e] <= '0;
        read_pointer[e] <= '0;
        count[e] <= '0;
      end else begin
        if (push[e]) begin
          write_pointer[e] <= advance(write_pointer[e]);
        end
        if (taken[e]) begin
          read_pointer[e] <= advance(read_pointer[e]);
        end
        if (push[e] && !taken[e]) begin
          count[e] <= count[e] + 1'b1;
        end else if (taken[e] && !push[e]) begin
          count[e] <= count[e] - 1'b1;
        end
      end
    end

    // store a pushed entry, each slot behind its own gate
    for (genvar p = 0; p < DEPTH; p++) begin : g_slot
      logic                    slot_clk;
      logic [LOOP_ENTRY_W-1:0] stored;

      ajuga_clock_gate u_gate (
        .clk         (clk),
        .enable      (push[e] && write_pointer[e] == POINTER_W'(p)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        stored <= entry[e*LOOP_ENTRY_W +: LOOP_ENTRY_W];
      end

      assign slot[e][p] = stored;
    end

    assign not_empty[e] = count[e] != '0;

    // check the engine credit scheme
    assert property (@(posedge clk) disable iff (!rst_n) !push[e] || count[e] < COUNT_W'(DEPTH));
    assert property (@(posedge clk) disable iff (!rst_n) !taken[e] || not_empty[e]);
  end

  assign head = slot[select][read_pointer[select]];

endmodule
