// Angle of an I/Q vector by 16 CORDIC vectoring iterations, in 2^-32 cycle
module cordic_vectoring (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [23:0] in_i,
  input  logic signed [23:0] in_q,
  output logic signed [31:0] angle
);

  logic signed [27:0] x;
  logic signed [27:0] y;
  logic signed [31:0] z;
  logic        [3:0]  iteration;
  logic               running;

  // Arctangent of 2^-i
  logic signed [31:0] step_angle;

  always_comb begin
    case (iteration)
      4'd0:    step_angle = 32'sd536870912;
      4'd1:    step_angle = 32'sd316933406;
      4'd2:    step_angle = 32'sd167458907;
      4'd3:    step_angle = 32'sd85004756;
      4'd4:    step_angle = 32'sd42667331;
      4'd5:    step_angle = 32'sd21354465;
      4'd6:    step_angle = 32'sd10679838;
      4'd7:    step_angle = 32'sd5340245;
      4'd8:    step_angle = 32'sd2670163;
      4'd9:    step_angle = 32'sd1335087;
      4'd10:   step_angle = 32'sd667544;
      4'd11:   step_angle = 32'sd333772;
      4'd12:   step_angle = 32'sd166886;
      4'd13:   step_angle = 32'sd83443;
      4'd14:   step_angle = 32'sd41722;
      default: step_angle = 32'sd20861;
    endcase
  end

  // Fold into the right half-plane
  logic signed [27:0] start_x;
  logic signed [27:0] start_y;

  assign start_x = in_i[23] ? -28'(in_i) : 28'(in_i);
  assign start_y = in_i[23] ? -28'(in_q) : 28'(in_q);

  logic signed [27:0] shifted_x;
  logic signed [27:0] shifted_y;

  assign shifted_x = x >>> iteration;
  assign shifted_y = y >>> iteration;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      iteration <= '0;
    end else begin
      if (start) begin
        running <= 1'b1;
        iteration <= '0;
      end else if (running) begin
        iteration <= iteration + 4'd1;
        if (iteration == 4'd15) begin
          running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      x <= start_x;
      y <= start_y;
      z <= '0;
    end else if (running) begin
      if (!y[27]) begin
        x <= x + shifted_y;
        y <= y - shifted_x;
        z <= z + step_angle;
      end else begin
        x <= x - shifted_y;
        y <= y + shifted_x;
        z <= z - step_angle;
      end
    end
  end

  assign angle = z;

endmodule
