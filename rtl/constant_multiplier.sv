// Signed product with LAMBDA or HALF_CHIP / 8 by shift and add over the constant's
// signed digits, most significant first, one digit per cycle
module constant_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               half_chip,
  input  logic signed [31:0] multiplicand,
  output logic               busy,
  output logic signed [49:0] product
);

  // Digits of LAMBDA = 199537 and HALF_CHIP / 8 = 19205469: the gap to the
  // previous digit and the sign. Both start with a positive digit, which loads
  // the sum at the start.
  localparam int LAMBDA_DIGITS = 7;
  localparam int HALF_CHIP_DIGITS = 10;
  localparam logic [6:0][2:0] LAMBDA_GAP = {3'd4, 3'd3, 3'd3, 3'd2, 3'd4, 3'd2, 3'd0};
  localparam logic [6:0] LAMBDA_NEGATIVE = 7'b0111010;
  localparam logic [9:0][2:0] HALF_CHIP_GAP = {3'd2, 3'd3, 3'd2, 3'd2, 3'd3, 3'd4, 3'd2, 3'd3, 3'd3, 3'd0};
  localparam logic [9:0] HALF_CHIP_NEGATIVE = 10'b0111100000;

  logic [3:0] digit;
  logic       select_q;
  logic       last;
  logic [2:0] gap;
  logic       negative;

  assign gap = select_q ? HALF_CHIP_GAP[digit] : LAMBDA_GAP[3'(digit)];
  assign negative = select_q ? HALF_CHIP_NEGATIVE[digit] : LAMBDA_NEGATIVE[3'(digit)];
  assign last = digit == (select_q ? 4'(HALF_CHIP_DIGITS - 1) : 4'(LAMBDA_DIGITS - 1));

  logic signed [31:0] multiplicand_q;
  logic signed [49:0] shifted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      digit <= '0;
      select_q <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      digit <= 4'd1;
      select_q <= half_chip;
    end else if (busy) begin
      digit <= digit + 4'd1;
      if (last) begin
        busy <= 1'b0;
      end
    end
  end

  assign shifted = product <<< gap;

  always_ff @(posedge clk) begin
    if (start) begin
      multiplicand_q <= multiplicand;
      product <= 50'(multiplicand);
    end else if (busy) begin
      product <= negative ? shifted - 50'(multiplicand_q) : shifted + 50'(multiplicand_q);
    end
  end

endmodule
