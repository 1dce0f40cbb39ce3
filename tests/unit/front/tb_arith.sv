// Full-range check of the squarer, CORDIC, divider and constant products
`timescale 1ns / 1ps

module tb_arith;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.65 clk = !clk;

  // Units
  logic               square_issue = 1'b0;
  logic [23:0]        square_value = '0;
  logic [47:0]        square;
  logic               cordic_start = 1'b0;
  logic signed [23:0] cordic_i = '0;
  logic signed [23:0] cordic_q = '0;
  logic signed [31:0] angle;
  logic               divide_start = 1'b0;
  logic [30:0]        numerator = '0;
  logic [30:0]        denominator = '0;
  logic [20:0]        quotient;
  logic               constant_start = 1'b0;
  logic               half_chip = 1'b0;
  logic signed [31:0] multiplicand = '0;
  logic               constant_busy;
  logic signed [49:0] product;

  discriminator_multiplier u_square (
    .clk    (clk),
    .rst_n  (rst_n),
    .issue  (square_issue),
    .value  (square_value),
    .square (square)
  );

  cordic_vectoring u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (cordic_start),
    .in_i  (cordic_i),
    .in_q  (cordic_q),
    .angle (angle)
  );

  restoring_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divide_start),
    .numerator   (numerator),
    .denominator (denominator),
    .quotient    (quotient)
  );

  constant_multiplier u_constant (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (constant_start),
    .half_chip    (half_chip),
    .multiplicand (multiplicand),
    .busy         (constant_busy),
    .product      (product)
  );

  int errors = 0;
  int checks = 0;

  task automatic compare(input string name, input logic [63:0] seen, input logic [63:0] expected);
    checks++;
    if (seen !== expected) begin
      $error("%s: %h, expected %h", name, seen, expected);
      errors++;
    end
  endtask

  initial begin
    string vectors;
    string command;
    int file;
    int code;
    logic [63:0] operand [2];
    logic [63:0] expected;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(vectors, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", vectors);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while (!$feof(file)) begin
      code = $fscanf(file, "%s", command);
      if (code != 1 || command == "done") begin
        break;
      end
      case (command)
        "square": begin
          code = $fscanf(file, "%h %h", operand[0], expected);
          @(negedge clk);
          square_issue = 1'b1;
          square_value = operand[0][23:0];
          @(negedge clk);
          square_issue = 1'b0;
          repeat (2) @(negedge clk);
          compare("square", 64'(square), expected);
        end
        "cordic": begin
          code = $fscanf(file, "%h %h %h", operand[0], operand[1], expected);
          @(negedge clk);
          cordic_start = 1'b1;
          cordic_i = operand[0][23:0];
          cordic_q = operand[1][23:0];
          @(negedge clk);
          cordic_start = 1'b0;
          repeat (16) @(negedge clk);
          compare("cordic", {32'd0, angle[31:0]}, expected);
        end
        "divide": begin
          code = $fscanf(file, "%h %h %h", operand[0], operand[1], expected);
          @(negedge clk);
          divide_start = 1'b1;
          numerator = operand[0][30:0];
          denominator = operand[1][30:0];
          @(negedge clk);
          divide_start = 1'b0;
          repeat (21) @(negedge clk);
          compare("divide", 64'(quotient), expected);
        end
        "lambda", "halfchip": begin
          code = $fscanf(file, "%h %h", operand[0], expected);
          @(negedge clk);
          constant_start = 1'b1;
          half_chip = command == "halfchip";
          multiplicand = operand[0][31:0];
          @(negedge clk);
          constant_start = 1'b0;
          while (constant_busy) begin
            @(negedge clk);
          end
          if (command == "lambda") begin
            compare("lambda", {32'd0, 32'(product >>> 32)}, expected);
          end else begin
            compare("halfchip", {32'd0, 32'(product >>> 18)}, expected);
          end
        end
        default: $fatal(1, "unknown command %s", command);
      endcase
    end
    $fclose(file);

    if (command != "done") begin
      $fatal(1, "vector file ended before its done line");
    end
    $display("arith: %0d checks, %0d errors", checks, errors);
    if (errors != 0 || checks == 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
