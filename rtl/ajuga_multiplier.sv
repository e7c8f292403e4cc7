// Ajuga-TRK loop gain multiplier

module ajuga_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        wide,
  input  logic [31:0] multiplicand,
  input  logic [31:0] multiplier,
  output logic        done,
  output logic [31:0] product,
  output logic        round_up
);

  logic               running;
  logic [2:0]         step;
  logic               wide_held;
  logic [27:0]        remaining;
  logic signed [32:0] high;
  logic [31:0]        low;

  logic               last;
  logic [3:0]         digit;
  logic               digit_sign;
  logic signed [36:0] carried;
  logic signed [36:0] weighted;
  logic signed [36:0] partial;
  logic [15:0]        fraction;
  logic               step_clk;

  // step through 4 digits of 4 bits, or 8 when wide
  assign last = step == (wide_held ? 3'd7 : 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 3'd0;
      wide_held <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= running && last;
      if (start) begin
        running <= 1'b1;
        step <= 3'd1;
        wide_held <= wide;
      end else if (running) begin
        running <= !last;
        step <= step + 3'd1;
      end
    end
  end

  // select the digit, signed only for the top one
  assign digit = start ? multiplier[3:0] : remaining[3:0];
  assign digit_sign = !start && last && remaining[3];
  assign carried = start ? 37'sd0 : {{4{high[32]}}, high};
  assign weighted = $signed(multiplicand) * $signed({digit_sign, digit});
  assign partial = carried + weighted;

  // accumulate and shift right by one digit
  ajuga_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (start || running),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    remaining <= start ? multiplier[31:4] : {4'd0, remaining[27:4]};
    high <= partial[36:4];
    low <= {partial[3:0], low[31:4]};
  end

  // extract product bits 47:16 and the rounding of bits 15:0
  assign product = wide_held ? {high[15:0], low[31:16]} : high[31:0];
  assign fraction = wide_held ? low[15:0] : low[31:16];
  assign round_up = fraction[15] && (!high[32] || (|fraction[14:0]));

endmodule
