// Clock gate cell for simulation

// The kit's model of this cell needs timing-check delays that Verilator leaves undriven.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
