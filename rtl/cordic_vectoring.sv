// Direction bits of 16 CORDIC vectoring iterations on an I/Q vector. The angle
// is the sum of the arctangents with these signs, which the discriminator forms
// already multiplied by LAMBDA. Each iteration takes four cycles: one shifter
// forms x >>> i and then y >>> i into registers, with the sign of the step
// applied, and the adds follow from registers alone, low half first.
module cordic_vectoring (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic signed [23:0] in_i,
  input  logic signed [23:0] in_q,
  input  logic               start,
  output logic signed [23:0] vector_i,
  output logic signed [23:0] vector_q,
  output logic [15:0]        directions
);

  // The vector grows by the CORDIC gain of 1.647 at most, so 26 bits hold
  // 2^23 sqrt(2) times that with room to spare.
  localparam int WIDTH = 26;
  localparam int LOW = 13;

  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic signed [WIDTH-1:0] x_term;
  logic signed [WIDTH-1:0] y_term;
  logic [3:0]              iteration;
  logic [1:0]              phase;
  logic                    running;
  logic                    y_negative;

  assign y_negative = y[WIDTH-1];

  // Iteration control: the fold's high half after the start, then per
  // iteration shift x, shift y, add the low halves, add the high halves
  logic folding;
  logic fold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      folding <= 1'b0;
      iteration <= '0;
      phase <= '0;
    end else if (start) begin
      folding <= 1'b1;
      running <= 1'b0;
      iteration <= '0;
      phase <= '0;
    end else if (load) begin
      folding <= 1'b0;
      running <= 1'b0;
    end else if (folding) begin
      folding <= 1'b0;
      running <= 1'b1;
    end else if (running) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        iteration <= iteration + 4'd1;
        running <= iteration != 4'd15;
      end
    end
  end

  // Shifter
  // x moves towards y's sign and y away from it: x - (y >>> i) and
  // y + (x >>> i) when y < 0, else the other way round.
  logic signed [WIDTH-1:0] shift_result;

  assign shift_result = ((phase == 2'd0) ? x : y) >>> iteration;

  always_ff @(posedge clk) begin
    if (running && phase == 2'd0) begin
      x_term <= shift_result ^ {WIDTH{!y_negative}};
    end
    if (running && phase == 2'd1) begin
      y_term <= shift_result ^ {WIDTH{y_negative}};
    end
  end

  // Adds in two halves, so that a carry runs through 13 bits per cycle. The
  // sign of y stays that of the step until the high half is written.

  logic [LOW:0]         x_low_sum;
  logic [LOW:0]         y_low_sum;
  logic [WIDTH-LOW-1:0] x_high_sum;
  logic [WIDTH-LOW-1:0] y_high_sum;
  logic                 x_carry;
  logic                 y_carry;

  assign x_low_sum = x[LOW-1:0] + y_term[LOW-1:0] + LOW'(y_negative);
  assign y_low_sum = y[LOW-1:0] + x_term[LOW-1:0] + LOW'(!y_negative);
  assign x_high_sum = x[WIDTH-1:LOW] + y_term[WIDTH-1:LOW] + (WIDTH-LOW)'(x_carry);
  assign y_high_sum = y[WIDTH-1:LOW] + x_term[WIDTH-1:LOW] + (WIDTH-LOW)'(y_carry);

  logic [LOW:0] x_fold_low;
  logic [LOW:0] y_fold_low;

  assign x_fold_low = {1'b0, ~x[LOW-1:0]} + (LOW+1)'(1);
  assign y_fold_low = {1'b0, ~y[LOW-1:0]} + (LOW+1)'(1);

  always_ff @(posedge clk) begin
    if (start) begin
      x_carry <= x_fold_low[LOW];
      y_carry <= y_fold_low[LOW];
    end else if (running && phase == 2'd2) begin
      x_carry <= x_low_sum[LOW];
      y_carry <= y_low_sum[LOW];
    end
  end

  // Load, fold into the right half-plane over two cycles, low halves first,
  // then rotate towards y = 0. The fold negates both as ~v + 1 with the
  // carry out of the low half kept for the high half.
  always_ff @(posedge clk) begin
    if (start) begin
      fold <= x[WIDTH-1];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      x <= WIDTH'(in_i);
      y <= WIDTH'(in_q);
    end else if (start) begin
      if (x[WIDTH-1]) begin
        x[LOW-1:0] <= x_fold_low[LOW-1:0];
        y[LOW-1:0] <= y_fold_low[LOW-1:0];
      end
    end else if (folding) begin
      if (fold) begin
        x[WIDTH-1:LOW] <= ~x[WIDTH-1:LOW] + (WIDTH-LOW)'(x_carry);
        y[WIDTH-1:LOW] <= ~y[WIDTH-1:LOW] + (WIDTH-LOW)'(y_carry);
      end
    end else if (running && phase == 2'd2) begin
      x[LOW-1:0] <= x_low_sum[LOW-1:0];
      y[LOW-1:0] <= y_low_sum[LOW-1:0];
    end else if (running && phase == 2'd3) begin
      x[WIDTH-1:LOW] <= x_high_sum;
      y[WIDTH-1:LOW] <= y_high_sum;
    end
  end

  // A set bit means the step was taken with y < 0, so its arctangent counts negative
  always_ff @(posedge clk) begin
    if (running && phase == 2'd3) begin
      directions <= {y_negative, directions[15:1]};
    end
  end

  // The vector as loaded, for its squares before the rotation starts
  assign vector_i = x[23:0];
  assign vector_q = y[23:0];

endmodule
