// Square of a 24-bit magnitude in three stages: input, three partial sums, final add.
// Only the products x_i x_j with i <= j are formed, each row weighted once,
// which is about half the partial products of a general multiplier.
module discriminator_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  input  logic [23:0] value,
  output logic [47:0] square
);

  // Input
  logic        issue_d1;
  logic        issue_d2;
  logic [23:0] value_q;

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
      value_q <= value;
    end
  end

  // Row i is x_i (2^2i + sum over j > i of x_j 2^(i+j+1)). Rows 0-7, 8-15 and
  // 16-23 are summed apart; their sums start at bits 0, 16 and 32.
  logic [47:0] row [24];
  logic [32:0] low_sum;
  logic [24:0] middle_sum;
  logic [15:0] high_sum;
  logic [47:0] low_rows;
  logic [47:0] middle_rows;
  logic [47:0] high_rows;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      row[i] = value_q[i] ? ((48'(value_q >> (i + 1)) << (2 * i + 2)) | (48'd1 << (2 * i))) : 48'd0;
    end
  end

  assign low_rows = row[0] + row[1] + row[2] + row[3] + row[4] + row[5] + row[6] + row[7];
  assign middle_rows = row[8] + row[9] + row[10] + row[11] + row[12] + row[13] + row[14] + row[15];
  assign high_rows = row[16] + row[17] + row[18] + row[19] + row[20] + row[21] + row[22] + row[23];

  always_ff @(posedge clk) begin
    if (issue_d1) begin
      low_sum <= low_rows[32:0];
      middle_sum <= middle_rows[40:16];
      high_sum <= high_rows[47:32];
    end
  end

  // Final add
  always_ff @(posedge clk) begin
    if (issue_d2) begin
      square <= 48'(low_sum) + (48'(middle_sum) << 16) + (48'(high_sum) << 32);
    end
  end

endmodule
