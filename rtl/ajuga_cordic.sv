// Ajuga-TRK phase discriminator

module ajuga_cordic
  import ajuga_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic [ACC_W-1:0] in_i,
  input  logic [ACC_W-1:0] in_q,
  output logic             valid,
  output logic [15:0]      phase
);

  logic               running;
  logic [4:0]         step;
  logic signed [31:0] x;
  logic signed [31:0] y;
  logic [31:0]        z;

  logic signed [31:0] x_start;
  logic signed [31:0] y_start;
  logic signed [31:0] x_shifted;
  logic signed [31:0] y_shifted;
  logic [31:0]        angle;
  logic               round_up;
  logic               rotate_clk;
  logic               phase_clk;

  // count 16 rotations and a rounding cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 5'd0;
      valid <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      step <= 5'd0;
      valid <= 1'b0;
    end else if (running) begin
      running <= !step[4];
      step <= step + 5'd1;
      valid <= step[4];
    end
  end

  assign x_start = {{(32 - ACC_W){in_i[ACC_W-1]}}, in_i};
  assign y_start = {{(32 - ACC_W){in_q[ACC_W-1]}}, in_q};
  assign x_shifted = x >>> step[3:0];
  assign y_shifted = y >>> step[3:0];
  assign angle = CORDIC_ANGLE[step[3:0]];

  // fold the left half plane over, then rotate towards y = 0
  ajuga_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (start || (running && !step[4])),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    if (start) begin
      if (x_start < 0) begin
        x <= -x_start;
        y <= -y_start;
        z <= 32'h8000_0000;
      end else begin
        x <= x_start;
        y <= y_start;
        z <= 32'd0;
      end
    end else if (y >= 0) begin
      x <= x + y_shifted;
      y <= y - x_shifted;
      z <= z + angle;
    end else begin
      x <= x - y_shifted;
      y <= y + x_shifted;
      z <= z - angle;
    end
  end

  // round the angle to 16 bits, half away from zero
  assign round_up = z[15] && (!z[31] || (|z[14:0]));

  ajuga_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (running && step[4]),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase <= z[31:16] + 16'(round_up);
  end

endmodule
