// Sine and cosine of a binary angle (2^-32 cycle) by 24 rotation iterations, one per cycle
module cordic_rotation (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] turns,
  output logic        done,
  output logic [31:0] sine,
  output logic [31:0] cosine
);

  localparam int ITERATIONS = 24;
  localparam logic signed [32:0] ROTATE_START = 33'sd652032874;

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
  logic        beyond_quarter;
  logic [31:0] reduced;

  assign beyond_quarter = turns[31] != turns[30];
  assign reduced = beyond_quarter ? turns + 32'h8000_0000 : turns;

  logic               running;
  logic               negate;
  logic [4:0]         index;
  logic signed [32:0] x;
  logic signed [32:0] y;
  logic signed [32:0] z;
  logic signed [32:0] x_shifted;
  logic signed [32:0] y_shifted;
  logic signed [32:0] step_angle;

  assign x_shifted = x >>> index;
  assign y_shifted = y >>> index;
  assign step_angle = {1'b0, arctangent(index)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      negate <= 1'b0;
      index <= 5'd0;
    end else begin
      done <= running && index == 5'(ITERATIONS - 1);
      if (start) begin
        running <= 1'b1;
        negate <= beyond_quarter;
        index <= 5'd0;
      end else if (running) begin
        index <= index + 5'd1;
        if (index == 5'(ITERATIONS - 1)) begin
          running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      x <= ROTATE_START;
      y <= 33'sd0;
      z <= {reduced[31], reduced};
    end else if (running) begin
      if (!z[32]) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - step_angle;
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + step_angle;
      end
    end
  end

  assign sine = negate ? 32'(-y) : y[31:0];
  assign cosine = negate ? 32'(-x) : x[31:0];

endmodule
