// Signed 33x33 multiply of registered operands: two 33x17 partial products, then the final add with a rounding constant
module lane_multiplier (
  input  logic               clk,
  input  logic signed [32:0] a,
  input  logic signed [32:0] b,
  input  logic               round_enable,
  input  logic [5:0]         round_bit,
  output logic signed [65:0] product
);

  // Partial products of the low and high halves of b
  logic signed [49:0] low_q;
  logic signed [49:0] high_q;
  logic               round_enable_q;
  logic [5:0]         round_bit_q;

  always_ff @(posedge clk) begin
    low_q <= a * $signed({1'b0, b[15:0]});
    high_q <= a * $signed(b[32:16]);
    round_enable_q <= round_enable;
    round_bit_q <= round_bit;
  end

  // Final add
  logic signed [65:0] rounding;

  assign rounding = 66'(round_enable_q) << round_bit_q;

  always_ff @(posedge clk) begin
    product <= (66'(high_q) <<< 16) + 66'(low_q) + rounding;
  end

endmodule
