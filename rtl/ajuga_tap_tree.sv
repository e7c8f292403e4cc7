// Ajuga-TRK tap reduction

module ajuga_tap_tree
  import ajuga_pkg::*;
(
  input  logic                   clk,
  input  logic [9*LANES/2-1:0]   pair_sum,
  input  logic [9*LANES/2-1:0]   pair_difference,
  input  logic [LANES-1:0]       replica,
  input  logic                   enable,
  output logic [SUM_W-1:0]       sum
);

  localparam int TERMS = LANES / 2;

  typedef logic [SUM_W-1:0] row_t;

  localparam row_t OFFSET_FLIP = row_t'(1) << (SUM_W - 1);

  // one 3:2 compressor level, the free carry LSB takes one correction bit
  function automatic logic [2*SUM_W-1:0] compress(row_t a, row_t b, row_t c, logic inject);
    row_t half;
    row_t carry;
    half = a ^ b;
    carry = (a & b) | (c & half);
    return {carry[SUM_W-2:0], inject, half ^ c};
  endfunction

  row_t             term [TERMS];
  logic [TERMS-1:0] correction;
  row_t             last_sum;
  row_t             last_carry;
  logic [1:0]       correction_pair;
  logic [SUM_W-2:0] carry_save_sum;
  logic [SUM_W-1:1] carry_save_carry;

  // pick the pair term, invert it when its second lane is negated
  // A pair of lanes with equal factors adds the pair sum, otherwise the
  // second lane less the first, each with the sign of the second lane.
  // Each term is offset by 256 to keep it a 9-bit unsigned row. The
  // LANES / 2 offsets add 128 * LANES, half of 2^SUM_W, so taking them off
  // again modulo 2^SUM_W flips the top bit of the final add.
  for (genvar m = 0; m < TERMS; m++) begin : g_term
    logic [8:0] chosen;
    logic [8:0] signed_term;
    assign chosen = (replica[2*m] == replica[2*m+1]) ? pair_sum[9*m +: 9] : pair_difference[9*m +: 9];
    assign signed_term = chosen ^ {9{replica[2*m+1]}};
    assign term[m] = row_t'({~signed_term[8], signed_term[7:0]});
    assign correction[m] = replica[2*m+1];
  end

  if (TERMS == 8) begin : g_tree16
    row_t level1 [6];
    row_t level2 [4];
    row_t level3 [3];
    row_t level4 [2];
    row_t level5 [2];

    // reduce 8 rows to 6
    for (genvar g = 0; g < 2; g++) begin : g_level1
      assign {level1[2*g+1], level1[2*g]} = compress(term[3*g], term[3*g+1], term[3*g+2], correction[g]);
    end
    assign level1[4] = term[6];
    assign level1[5] = term[7];

    // reduce 6 rows to 4
    for (genvar g = 0; g < 2; g++) begin : g_level2
      assign {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2], correction[2+g]);
    end

    // reduce 4 rows to 2, then add the last two correction bits
    assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2], correction[4]);
    assign level3[2] = level2[3];
    assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2], correction[5]);
    assign correction_pair = 2'(correction[6]) + 2'(correction[7]);
    assign {level5[1], level5[0]} = compress(level4[0], level4[1], row_t'(correction_pair), 1'b0);
    assign last_sum = level5[0];
    assign last_carry = level5[1];
  end else begin : g_tree8
    row_t level1 [3];
    row_t level2 [2];
    row_t level3 [2];

    // reduce 4 rows to 3
    assign {level1[1], level1[0]} = compress(term[0], term[1], term[2], correction[0]);
    assign level1[2] = term[3];

    // reduce 3 rows to 2, then add the last two correction bits
    assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2], correction[1]);
    assign correction_pair = 2'(correction[2]) + 2'(correction[3]);
    assign {level3[1], level3[0]} = compress(level2[0], level2[1], row_t'(correction_pair), 1'b0);
    assign last_sum = level3[0];
    assign last_carry = level3[1];
  end

  // register the carry-save pair without its constant bits
  // The rows into the last level stay below the top bit, so the sum row never reaches it. The
  // last two correction bits enter as one 2-bit row and the carry LSB stays zero, because an
  // injected bit there would be the same register in the I and Q trees of a tap.
  always_ff @(posedge clk) begin
    carry_save_sum <= last_sum[SUM_W-2:0];
    carry_save_carry <= last_carry[SUM_W-1:1];
  end

  // resolve the carry-save pair, zero without a block
  always_ff @(posedge clk) begin
    sum <= enable ? ({1'b0, carry_save_sum} + {carry_save_carry, 1'b0}) ^ OFFSET_FLIP : '0;
  end

endmodule
