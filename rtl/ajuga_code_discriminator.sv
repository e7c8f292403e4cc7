// Ajuga-TRK code discriminator

module ajuga_code_discriminator
  import ajuga_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic [ACC_W-1:0] early_i,
  input  logic [ACC_W-1:0] early_q,
  input  logic [ACC_W-1:0] late_i,
  input  logic [ACC_W-1:0] late_q,
  output logic             valid,
  output logic [17:0]      dll
);

  // the quotient holds 17 bits and one rounding bit
  localparam int QUOTIENT_W = 18;

  typedef enum logic [2:0] {
    STAGE_IDLE,
    STAGE_MAGNITUDE,
    STAGE_SPLIT,
    STAGE_DIVIDE,
    STAGE_ROUND
  } stage_t;

  stage_t                stage;
  logic [4:0]            step;

  logic [ACC_W-1:0]      early_a;
  logic [ACC_W-1:0]      early_b;
  logic [ACC_W-1:0]      late_a;
  logic [ACC_W-1:0]      late_b;
  logic [ACC_W:0]        divisor;
  logic [ACC_W:0]        remainder;
  logic                  dividend_bit;
  logic [QUOTIENT_W-1:0] quotient;
  logic                  negative;
  logic                  zero;

  logic [ACC_W:0]        difference;
  logic [ACC_W-1:0]      numerator;
  logic [ACC_W+1:0]      shifted;
  logic [ACC_W+2:0]      trial;
  logic [QUOTIENT_W-1:0] rounded;

  logic                  at_split;
  logic                  at_divide;
  logic                  at_round;
  logic                  input_clk;
  logic                  magnitude_clk;
  logic                  split_clk;
  logic                  divide_clk;
  logic                  quotient_clk;
  logic                  round_clk;

  function automatic logic [ACC_W-1:0] absolute(input logic [ACC_W-1:0] value);
    return value[ACC_W-1] ? -value : value;
  endfunction

  function automatic logic [ACC_W-1:0] magnitude(input logic [ACC_W-1:0] a, input logic [ACC_W-1:0] b);
    logic [ACC_W-1:0] larger;
    logic [ACC_W-1:0] smaller;
    larger = a >= b ? a : b;
    smaller = a >= b ? b : a;
    return larger + (smaller >> 1) + ACC_W'(smaller[0]);
  endfunction

  // step through the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= STAGE_IDLE;
      step <= 5'd0;
      valid <= 1'b0;
    end else if (start) begin
      stage <= STAGE_MAGNITUDE;
      valid <= 1'b0;
    end else begin
      case (stage)
        STAGE_MAGNITUDE: begin
          stage <= STAGE_SPLIT;
        end
        STAGE_SPLIT: begin
          stage <= STAGE_DIVIDE;
          step <= 5'd0;
        end
        STAGE_DIVIDE: begin
          step <= step + 5'd1;
          if (step == 5'(QUOTIENT_W - 1)) begin
            stage <= STAGE_ROUND;
          end
        end
        STAGE_ROUND: begin
          stage <= STAGE_IDLE;
          valid <= 1'b1;
        end
        default: begin
          stage <= STAGE_IDLE;
        end
      endcase
    end
  end

  // form the numerator from the two magnitudes
  assign difference = {1'b0, early_a} - {1'b0, late_a};
  assign numerator = difference[ACC_W] ? ACC_W'(-difference) : difference[ACC_W-1:0];

  // divide numerator * 2^17 by the sum, restoring, one bit a cycle
  assign shifted = {remainder, dividend_bit};
  assign trial = {1'b0, shifted} - {2'b00, divisor};

  // round by the last quotient bit and restore the sign with the carry in
  assign rounded = ({1'b0, quotient[QUOTIENT_W-1:1]} ^ {QUOTIENT_W{negative}}) + QUOTIENT_W'(quotient[0] ^ negative);

  // clock each group of registers only in the stage that loads it
  assign at_split = !start && stage == STAGE_SPLIT;
  assign at_divide = !start && stage == STAGE_DIVIDE;
  assign at_round = !start && stage == STAGE_ROUND;

  ajuga_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  ajuga_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (start || stage == STAGE_MAGNITUDE),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  ajuga_clock_gate u_split_gate (
    .clk         (clk),
    .enable      (at_split),
    .test_enable (scan_en),
    .gated_clk   (split_clk)
  );

  ajuga_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (at_split || at_divide),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  ajuga_clock_gate u_quotient_gate (
    .clk         (clk),
    .enable      (at_divide),
    .test_enable (scan_en),
    .gated_clk   (quotient_clk)
  );

  ajuga_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (at_round),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  // take the absolute values, then keep each magnitude in place of its first absolute value
  always_ff @(posedge input_clk) begin
    early_b <= absolute(early_q);
    late_b <= absolute(late_q);
  end

  always_ff @(posedge magnitude_clk) begin
    if (start) begin
      early_a <= absolute(early_i);
      late_a <= absolute(late_i);
    end else begin
      early_a <= magnitude(early_a, early_b);
      late_a <= magnitude(late_a, late_b);
    end
  end

  // split the numerator and the divisor
  always_ff @(posedge split_clk) begin
    divisor <= {1'b0, early_a} + {1'b0, late_a};
    negative <= difference[ACC_W];
    zero <= early_a == '0 && late_a == '0;
  end

  always_ff @(posedge divide_clk) begin
    if (at_split) begin
      remainder <= {2'b00, numerator[ACC_W-1:1]};
      dividend_bit <= numerator[0];
    end else begin
      dividend_bit <= 1'b0;
      if (!trial[ACC_W+2]) begin
        remainder <= trial[ACC_W:0];
      end else begin
        remainder <= shifted[ACC_W:0];
      end
    end
  end

  always_ff @(posedge quotient_clk) begin
    quotient <= {quotient[QUOTIENT_W-2:0], !trial[ACC_W+2]};
  end

  always_ff @(posedge round_clk) begin
    dll <= zero ? '0 : rounded;
  end

endmodule
