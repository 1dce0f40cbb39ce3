// MBIST collar of one macro: local copy of the broadcast, data expansion, compare and result.
// The broadcast is registered here and drives the macro's BIST pins. Read data is captured
// in a register on the next edge after the macro read, and compared one cycle later against
// the expected word, which follows the read down its own pipeline. The first failing address
// and its port are kept until the controller clears them.
module mbist_collar #(
  parameter int WIDTH = 64,
  parameter bit TWO_PORT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [7:0]       bist_addr,
  input  logic             bist_wdata_bit,
  input  logic             bist_checker,
  input  logic             bist_port_b,
  input  logic             bist_compare,
  input  logic             bist_clear,

  output logic             macro_bist_en,
  output logic             macro_men_a,
  output logic             macro_men_b,
  output logic             macro_wen,
  output logic             macro_ren,
  output logic [7:0]       macro_addr,
  output logic [WIDTH-1:0] macro_din,
  input  logic [WIDTH-1:0] dout_a,
  input  logic [WIDTH-1:0] dout_b,

  output logic             fail,
  output logic [7:0]       fail_addr,
  output logic             fail_port_b
);

  // Broadcast copy at the macro
  logic       en_q;
  logic       men_a_q;
  logic       men_b_q;
  logic       wen_q;
  logic       ren_q;
  logic [7:0] addr_q;
  logic       even_q;
  logic       odd_q;
  logic       check_q;
  logic       port_b_q;
  logic       clear_q;

  // A one-port macro takes no part in the port B pass
  logic port_ok;
  assign port_ok = TWO_PORT || !bist_port_b;

  // Checkerboard: bit k of word a is the value inverted where k + a is odd
  logic flip_even;
  logic flip_odd;
  assign flip_even = bist_checker && bist_addr[0];
  assign flip_odd = bist_checker && !bist_addr[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q <= 1'b0;
      men_a_q <= 1'b0;
      men_b_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      addr_q <= 8'd0;
      even_q <= 1'b0;
      odd_q <= 1'b0;
      check_q <= 1'b0;
      port_b_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      en_q <= bist_en;
      men_a_q <= bist_men && !bist_port_b;
      men_b_q <= bist_men && bist_port_b && TWO_PORT;
      wen_q <= bist_wen;
      ren_q <= bist_ren;
      addr_q <= bist_addr;
      even_q <= bist_wdata_bit ^ flip_even;
      odd_q <= bist_wdata_bit ^ flip_odd;
      check_q <= bist_compare && bist_men && bist_ren && port_ok;
      port_b_q <= bist_port_b;
      clear_q <= bist_clear;
    end
  end

  assign macro_bist_en = en_q;
  assign macro_men_a = men_a_q;
  assign macro_men_b = men_b_q;
  assign macro_wen = wen_q;
  assign macro_ren = ren_q;
  assign macro_addr = addr_q;

  always_comb begin
    for (int k = 0; k < WIDTH; k++) begin
      macro_din[k] = (k % 2 == 0) ? even_q : odd_q;
    end
  end

  // Expected word follows the read: macro edge, then read data register
  logic       check_macro_q;
  logic       even_macro_q;
  logic       odd_macro_q;
  logic [7:0] addr_macro_q;
  logic       port_b_macro_q;
  logic       check_read_q;
  logic       even_read_q;
  logic       odd_read_q;
  logic [7:0] addr_read_q;
  logic       port_b_read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_macro_q <= 1'b0;
      even_macro_q <= 1'b0;
      odd_macro_q <= 1'b0;
      addr_macro_q <= 8'd0;
      port_b_macro_q <= 1'b0;
      check_read_q <= 1'b0;
      even_read_q <= 1'b0;
      odd_read_q <= 1'b0;
      addr_read_q <= 8'd0;
      port_b_read_q <= 1'b0;
    end else begin
      check_macro_q <= check_q;
      even_macro_q <= even_q;
      odd_macro_q <= odd_q;
      addr_macro_q <= addr_q;
      port_b_macro_q <= port_b_q;
      check_read_q <= check_macro_q;
      even_read_q <= even_macro_q;
      odd_read_q <= odd_macro_q;
      addr_read_q <= addr_macro_q;
      port_b_read_q <= port_b_macro_q;
    end
  end

  // Read data register
  logic [WIDTH-1:0] read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
    end else if (check_macro_q) begin
      read_q <= (TWO_PORT && port_b_macro_q) ? dout_b : dout_a;
    end
  end

  // Compare
  logic [WIDTH-1:0] expected;
  logic mismatch;

  always_comb begin
    for (int k = 0; k < WIDTH; k++) begin
      expected[k] = (k % 2 == 0) ? even_read_q : odd_read_q;
    end
  end

  assign mismatch = check_read_q && (read_q != expected);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      fail_addr <= 8'd0;
      fail_port_b <= 1'b0;
    end else if (clear_q) begin
      fail <= 1'b0;
      fail_addr <= 8'd0;
      fail_port_b <= 1'b0;
    end else if (mismatch && !fail) begin
      fail <= 1'b1;
      fail_addr <= addr_read_q;
      fail_port_b <= port_b_read_q;
    end
  end

endmodule
