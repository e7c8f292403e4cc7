// Round-robin arbiter

module ajuga_round_robin #(
  parameter int CLIENTS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [CLIENTS-1:0] req,
  output logic [CLIENTS-1:0] gnt
);

  localparam int INDEX_W = $clog2(CLIENTS);

  logic [INDEX_W-1:0] last;
  logic [INDEX_W-1:0] winner;
  logic               found;

  // search from the client after the last one served
  always_comb begin
    gnt = '0;
    winner = last;
    found = 1'b0;
    for (int step = 1; step <= CLIENTS; step++) begin
      int index;
      index = int'(last) + step;
      if (index >= CLIENTS) begin
        index = index - CLIENTS;
      end
      if (!found && req[index]) begin
        found = 1'b1;
        winner = INDEX_W'(index);
      end
    end
    if (found) begin
      gnt[winner] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= INDEX_W'(CLIENTS - 1);
    end else if (found) begin
      last <= winner;
    end
  end

endmodule
