// Reciprocal of the innovation variance: S, its length and mantissa, the seed, and
// the operands of the four Newton products, which run on the last lane. Each
// Newton product comes back through the filter control's product register, and
// its 2 - t or y goes straight into the next product's operands.
module reciprocal (
  input  logic               clk,
  input  logic               rst_n,

  // Innovation variance accumulator, and hold once the Newton steps start
  input  logic signed [65:0] variance_sum,
  input  logic               hold,

  // Newton operand select (step of the product whose operands are chosen now)
  input  logic               select,
  input  logic [1:0]         select_step,
  output logic signed [31:0] newton_a,
  output logic signed [32:0] newton_b,

  // Newton product return
  input  logic               result,
  input  logic signed [63:0] product,

  output logic signed [31:0] variance,
  output logic [4:0]         length,
  output logic [31:0]        y
);

  // S = saturated accumulator >>> 28
  logic signed [37:0] variance_wide;
  assign variance_wide = 38'(variance_sum >>> 28);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      variance <= '0;
    end else if (variance_wide > 38'sh0_7FFF_FFFF) begin
      variance <= 32'sh7FFF_FFFF;
    end else if (variance_wide < -38'sh0_8000_0000) begin
      variance <= -32'sh8000_0000;
    end else begin
      variance <= variance_wide[31:0];
    end
  end

  // Length and mantissa
  logic [4:0]  length_next;
  logic [31:0] mantissa_next;
  logic [31:0] mantissa_q;

  always_comb begin
    length_next = 5'd1;
    for (int k = 1; k < 31; k++) begin
      if (variance[k]) begin
        length_next = 5'(k + 1);
      end
    end
  end

  assign mantissa_next = 32'(variance) << (5'd31 - length_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length <= 5'd1;
      mantissa_q <= '0;
    end else if (!hold) begin
      length <= length_next;
      mantissa_q <= mantissa_next;
    end
  end

  // Seeds round(2^35 / (33 + 2 k)) over the mantissa intervals
  logic [31:0] seed;

  always_comb begin
    case (mantissa_q[29:26])
      4'd0: seed = 32'd1041204193;
      4'd1: seed = 32'd981706811;
      4'd2: seed = 32'd928641578;
      4'd3: seed = 32'd881018933;
      4'd4: seed = 32'd838042399;
      4'd5: seed = 32'd799063683;
      4'd6: seed = 32'd763549742;
      4'd7: seed = 32'd731058263;
      4'd8: seed = 32'd701219150;
      4'd9: seed = 32'd673720360;
      4'd10: seed = 32'd648296950;
      4'd11: seed = 32'd624722516;
      4'd12: seed = 32'd602802428;
      4'd13: seed = 32'd582368447;
      4'd14: seed = 32'd563274399;
      default: seed = 32'd545392673;
    endcase
  end

  // Truncated product >> 30, and 2^31 minus it
  logic [32:0]        shifted;
  logic signed [32:0] two_minus;

  assign shifted = product[62:30];
  assign two_minus = signed'(33'h0_8000_0000 - shifted);

  // Operands: M x y0, y0 x (2 - t), M x y1, y1 x (2 - t)
  always_comb begin
    case (select_step)
      2'd0: begin
        newton_a = signed'(mantissa_q);
        newton_b = signed'({1'b0, seed});
      end
      2'd1: begin
        newton_a = signed'(y);
        newton_b = two_minus;
      end
      2'd2: begin
        newton_a = signed'(mantissa_q);
        newton_b = signed'(shifted);
      end
      default: begin
        newton_a = signed'(y);
        newton_b = two_minus;
      end
    endcase
  end

  // y holds the seed, then y1, then the result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y <= '0;
    end else if (select && select_step == 2'd0) begin
      y <= seed;
    end else if (select && select_step == 2'd2) begin
      y <= shifted[31:0];
    end else if (result) begin
      y <= shifted[31:0];
    end
  end

endmodule
