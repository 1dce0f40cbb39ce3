// Signed 33x33 multiplier in three stages (inputs, partial products, final add), with a tag
module shared_multiplier #(
  parameter int TAG_WIDTH = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic signed [32:0]   a,
  input  logic signed [32:0]   b,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic signed [65:0]   product
);

  // Input registers
  logic                 valid_in_q;
  logic [TAG_WIDTH-1:0] tag_in_q;
  logic signed [32:0]   a_q;
  logic signed [32:0]   b_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in_q <= 1'b0;
      tag_in_q <= '0;
    end else begin
      valid_in_q <= in_valid;
      tag_in_q <= in_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      a_q <= a;
      b_q <= b;
    end
  end

  // Partial products of the low 16 bits and the signed high 17 bits
  logic                 valid_partial_q;
  logic [TAG_WIDTH-1:0] tag_partial_q;
  logic        [31:0]   low_low_q;
  logic signed [34:0]   cross_q;
  logic signed [33:0]   high_high_q;
  logic signed [33:0]   low_high;
  logic signed [33:0]   high_low;

  assign low_high = $signed({1'b0, a_q[15:0]}) * $signed(b_q[32:16]);
  assign high_low = $signed(a_q[32:16]) * $signed({1'b0, b_q[15:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_partial_q <= 1'b0;
      tag_partial_q <= '0;
    end else begin
      valid_partial_q <= valid_in_q;
      tag_partial_q <= tag_in_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_in_q) begin
      low_low_q <= a_q[15:0] * b_q[15:0];
      cross_q <= 35'(low_high) + 35'(high_low);
      high_high_q <= $signed(a_q[32:16]) * $signed(b_q[32:16]);
    end
  end

  // Final add
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
    end else begin
      out_valid <= valid_partial_q;
      out_tag <= tag_partial_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_partial_q) begin
      product <= {high_high_q, 32'd0} + {{15{cross_q[34]}}, cross_q, 16'd0} + {34'd0, low_low_q};
    end
  end

endmodule
