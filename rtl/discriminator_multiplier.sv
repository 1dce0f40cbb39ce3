// Signed 32 x unsigned 28 multiplier in three stages: inputs, partial products, final add
module discriminator_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               issue,
  input  logic signed [31:0] a,
  input  logic        [27:0] b,
  output logic signed [59:0] product
);

  // Inputs
  logic               issue_d1;
  logic               issue_d2;
  logic signed [31:0] a_q;
  logic        [27:0] b_q;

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

  // Partial products of four 7-bit slices of b
  logic signed [38:0] partial [4];
  logic signed [38:0] partial_q [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      partial[k] = a_q * $signed({1'b0, b_q[7*k +: 7]});
    end
  end

  always_ff @(posedge clk) begin
    if (issue_d1) begin
      for (int k = 0; k < 4; k++) begin
        partial_q[k] <= partial[k];
      end
    end
  end

  // Final add
  logic signed [59:0] total;

  assign total = 60'(partial_q[0])
               + (60'(partial_q[1]) <<< 7)
               + (60'(partial_q[2]) <<< 14)
               + (60'(partial_q[3]) <<< 21);

  always_ff @(posedge clk) begin
    if (issue_d2) begin
      product <= total;
    end
  end

endmodule
