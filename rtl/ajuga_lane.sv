// Ajuga-TRK carrier wipe lane

module ajuga_lane (
  input  logic       clk,
  input  logic [7:0] sample,
  input  logic [3:0] carrier,
  input  logic       enable,
  output logic [7:0] wiped_i,
  output logic [7:0] wiped_q
);

  logic signed [4:0] sample_i;
  logic signed [4:0] sample_q;
  logic signed [4:0] turned_i;
  logic signed [4:0] turned_q;
  logic signed [4:0] cos_value;
  logic signed [4:0] sin_value;
  logic signed [7:0] product_i;
  logic signed [7:0] product_q;

  assign sample_i = {sample[7], sample[7:4]};
  assign sample_q = {sample[3], sample[3:0]};

  // turn by the quarter cycles of the carrier index
  // The tables repeat every quarter cycle up to a rotation by 90 degrees,
  // C[h + 4] = -S[h] and S[h + 4] = C[h], so only four angles remain.
  always_comb begin
    case (carrier[3:2])
      2'd0: begin
        turned_i = sample_i;
        turned_q = sample_q;
      end
      2'd1: begin
        turned_i = sample_q;
        turned_q = -sample_i;
      end
      2'd2: begin
        turned_i = -sample_i;
        turned_q = -sample_q;
      end
      default: begin
        turned_i = -sample_q;
        turned_q = sample_i;
      end
    endcase
  end

  // rotate by the angle within the quarter
  always_comb begin
    case (carrier[1:0])
      2'd0: begin
        cos_value = 5'sd7;
        sin_value = 5'sd1;
      end
      2'd1: begin
        cos_value = 5'sd6;
        sin_value = 5'sd4;
      end
      2'd2: begin
        cos_value = 5'sd4;
        sin_value = 5'sd6;
      end
      default: begin
        cos_value = 5'sd1;
        sin_value = 5'sd7;
      end
    endcase
  end

  assign product_i = turned_i * cos_value + turned_q * sin_value;
  assign product_q = turned_q * cos_value - turned_i * sin_value;

  // zero masked lanes, so they add nothing to any tap
  always_ff @(posedge clk) begin
    wiped_i <= enable ? product_i : 8'd0;
    wiped_q <= enable ? product_q : 8'd0;
  end

endmodule
