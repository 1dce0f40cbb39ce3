// Signed 32x33 multiply of registered operands: two 32x17 partial products, then the final add
module lane_multiplier (
  input  logic               clk,
  input  logic signed [31:0] a,
  input  logic signed [32:0] b,
  output logic signed [63:0] product
);

  // Partial products of the low and high halves of b
  logic signed [47:0] low_q;
  logic signed [48:0] high_q;

  always_ff @(posedge clk) begin
    low_q <= a * $signed({1'b0, b[15:0]});
    high_q <= a * $signed(b[32:16]);
  end

  // Final add
  always_ff @(posedge clk) begin
    product <= (64'(high_q) <<< 16) + 64'(low_q);
  end

endmodule
