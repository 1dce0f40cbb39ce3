// floor((numerator << 20) / denominator) by 21 restoring steps, for numerator <= denominator
module restoring_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [30:0] numerator,
  input  logic [30:0] denominator,
  output logic [20:0] quotient
);

  logic [31:0] remainder;
  logic [30:0] divisor;
  logic [4:0]  bit_count;
  logic        running;

  logic [32:0] difference;
  logic        fits;

  assign difference = {1'b0, remainder} - {2'b00, divisor};
  assign fits = !difference[32];

  // Bit 31 of a fitting difference is always zero

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      bit_count <= '0;
    end else begin
      if (start) begin
        running <= 1'b1;
        bit_count <= '0;
      end else if (running) begin
        bit_count <= bit_count + 5'd1;
        if (bit_count == 5'd20) begin
          running <= 1'b0;
        end
      end
    end
  end

  // The remainder stays below the divisor, so its double fits in 32 bits
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {1'b0, numerator};
      divisor <= denominator;
      quotient <= '0;
    end else if (running) begin
      remainder <= fits ? {difference[30:0], 1'b0} : {remainder[30:0], 1'b0};
      quotient <= {quotient[19:0], fits};
    end
  end

endmodule
