// Angle path of the rotation CORDIC: the residual angle, the iteration index and its shift
// factor. The x and y updates run on the predictor's multiplier, as products with 2^30 and
// 2^(30 - i), so no shifter is needed.
module cordic_rotation (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [31:0] turns,
  input  logic        advance,
  output logic        positive,
  output logic        negate,
  output logic        last,
  output logic [32:0] factor
);

  localparam int ITERATIONS = 24;

  function automatic logic [31:0] arctangent(input logic [4:0] index);
    case (index)
      5'd0: return 32'h2000_0000;
      5'd1: return 32'h12E4_051E;
      5'd2: return 32'h09FB_385B;
      5'd3: return 32'h0511_11D4;
      5'd4: return 32'h028B_0D43;
      5'd5: return 32'h0145_D7E1;
      5'd6: return 32'h00A2_F61E;
      5'd7: return 32'h0051_7C55;
      5'd8: return 32'h0028_BE53;
      5'd9: return 32'h0014_5F2F;
      5'd10: return 32'h000A_2F98;
      5'd11: return 32'h0005_17CC;
      5'd12: return 32'h0002_8BE6;
      5'd13: return 32'h0001_45F3;
      5'd14: return 32'h0000_A2FA;
      5'd15: return 32'h0000_517D;
      5'd16: return 32'h0000_28BE;
      5'd17: return 32'h0000_145F;
      5'd18: return 32'h0000_0A30;
      5'd19: return 32'h0000_0518;
      5'd20: return 32'h0000_028C;
      5'd21: return 32'h0000_0146;
      5'd22: return 32'h0000_00A3;
      5'd23: return 32'h0000_0051;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // Beyond a quarter cycle the angle is turned by half a cycle and the result negated
  logic [4:0]  index;
  logic [31:0] angle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negate <= 1'b0;
      index <= 5'd0;
    end else if (load) begin
      negate <= turns[31] != turns[30];
      index <= 5'd0;
    end else if (advance) begin
      index <= index + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      angle <= {turns[30], turns[30:0]};
    end else if (advance) begin
      angle <= positive ? angle - arctangent(index) : angle + arctangent(index);
    end
  end

  assign positive = !angle[31];
  assign last = index == 5'(ITERATIONS - 1);
  assign factor = 33'd1 << (5'd30 - index);

endmodule
