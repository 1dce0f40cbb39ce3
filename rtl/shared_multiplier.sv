// Signed 33x33 multiplier in three stages (inputs, two partial products, final add), with a tag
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

  // Products of a with the low 16 bits of b (unsigned) and the high 17 bits (signed)
  logic                 valid_partial_q;
  logic [TAG_WIDTH-1:0] tag_partial_q;
  logic signed [49:0]   low_q;
  logic signed [49:0]   high_q;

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
      low_q <= a_q * $signed({1'b0, b_q[15:0]});
      high_q <= a_q * $signed(b_q[32:16]);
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
      product <= {{16{low_q[49]}}, low_q} + {high_q, 16'd0};
    end
  end

endmodule
