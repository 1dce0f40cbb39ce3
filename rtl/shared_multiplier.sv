// Signed 33x33 multiply-accumulate in two stages: operand registers, then the product added
// into the accumulator or into a rounding constant
module shared_multiplier (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic               in_load,
  input  logic               in_subtract,
  input  logic [2:0]         in_bias,
  input  logic               in_tag,
  input  logic signed [31:0] a,
  input  logic signed [32:0] b,

  output logic               busy,
  output logic               tag_done,
  output logic signed [67:0] accumulator
);

  // Start values of a load: zero, one, half an LSB of a rounded shift by 20, 22 or 30, and
  // 2^k - 1, which turns the floor of a shift by k into a ceiling
  localparam logic [2:0] BIAS_ONE = 3'd1;
  localparam logic [2:0] BIAS_HALF_20 = 3'd2;
  localparam logic [2:0] BIAS_HALF_22 = 3'd3;
  localparam logic [2:0] BIAS_HALF_30 = 3'd4;
  localparam logic [2:0] BIAS_CEILING_29 = 3'd5;
  localparam logic [2:0] BIAS_CEILING_30 = 3'd6;
  localparam logic [2:0] BIAS_CEILING_31 = 3'd7;

  // Operand registers. A subtraction negates a, which comes from registers, so that b can
  // take RAM read data straight from the macro pins.
  logic               valid_q;
  logic               load_q;
  logic               tag_q;
  logic [2:0]         bias_q;
  logic signed [32:0] a_q;
  logic signed [32:0] b_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      tag_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      tag_q <= in_valid && in_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      load_q <= in_load;
      bias_q <= in_bias;
      a_q <= in_subtract ? -{a[31], a} : {a[31], a};
      b_q <= b;
    end
  end

  // Accumulate
  logic signed [67:0] base;

  always_comb begin
    base = accumulator;
    if (load_q) begin
      case (bias_q)
        BIAS_ONE: base = 68'sd1;
        BIAS_HALF_20: base = 68'sd1 <<< 19;
        BIAS_HALF_22: base = 68'sd1 <<< 21;
        BIAS_HALF_30: base = 68'sd1 <<< 29;
        BIAS_CEILING_29: base = (68'sd1 <<< 29) - 68'sd1;
        BIAS_CEILING_30: base = (68'sd1 <<< 30) - 68'sd1;
        BIAS_CEILING_31: base = (68'sd1 <<< 31) - 68'sd1;
        default: base = 68'sd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q) begin
      accumulator <= base + a_q * b_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_done <= 1'b0;
    end else begin
      tag_done <= tag_q;
    end
  end

  assign busy = valid_q;

endmodule
