// Unsigned 24 x 24 multiplier in three stages: inputs, partial products, final add
module discriminator_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic [47:0] product
);

  // Inputs
  logic        issue_d1;
  logic        issue_d2;
  logic [23:0] a_q;
  logic [23:0] b_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_d1 <= 1'b0;
      issue_d2 <= 1'b0;
    end else begin
      issue_d1 <= issue;
      issue_d2 <= issue_d1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      a_q <= a;
      b_q <= b;
    end
  end

  // Partial products of three 8-bit slices of b
  logic [31:0] partial [3];
  logic [31:0] partial_q [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      partial[k] = a_q * b_q[8*k +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (issue_d1) begin
      for (int k = 0; k < 3; k++) begin
        partial_q[k] <= partial[k];
      end
    end
  end

  // Final add
  always_ff @(posedge clk) begin
    if (issue_d2) begin
      product <= 48'(partial_q[0]) + (48'(partial_q[1]) << 8) + (48'(partial_q[2]) << 16);
    end
  end

endmodule
