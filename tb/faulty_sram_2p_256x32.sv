// Sign-off model of RM_IHPSG13_2P_256x32_c2_bm_bist: the kit's behavioural core with an optional stuck bit
`timescale 1ns/1ps

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN, A_BM,
  output [31:0] A_DOUT,
  input         A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN, A_BIST_BM,
  input         B_CLK, B_MEN, B_WEN, B_REN, B_DLY,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN, B_BM,
  output [31:0] B_DOUT,
  input         B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN, B_BIST_BM
);

  wire [31:0] core_a_dout;
  wire [31:0] core_b_dout;

  SRAM_2P_behavioral_bm_bist #(.P_DATA_WIDTH(32), .P_ADDR_WIDTH(8)) u_core (
    .*,
    .A_DOUT (core_a_dout),
    .B_DOUT (core_b_dout)
  );

  // +cov_fault=LANE:WORD:BIT:VALUE makes one bit of one word read as VALUE on both ports, in the
  // covariance bank of that lane alone
  bit          faulty = 1'b0;
  logic [7:0]  fault_word = '0;
  logic [31:0] fault_mask = '0;
  logic [31:0] fault_value = '0;
  string       fault_text;
  int          fault_lane;
  int          fault_address;
  int          fault_position;
  int          fault_bit_value;

  function automatic bit names_lane(input int lane);
    string me = $sformatf("%m");
    string part = $sformatf("g_lane[%0d].", lane);
    for (int start = 0; start + part.len() <= me.len(); start++)
      if (me.substr(start, start + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    if ($value$plusargs("cov_fault=%s", fault_text)) begin
      if ($sscanf(fault_text, "%d:%d:%d:%d", fault_lane, fault_address, fault_position, fault_bit_value) != 4
          || fault_address < 0 || fault_address > 255 || fault_position < 0 || fault_position > 31)
        $fatal(1, "+cov_fault=%s: expected LANE:WORD:BIT:VALUE", fault_text);
      faulty = names_lane(fault_lane);
      fault_word = 8'(fault_address);
      fault_mask = 32'd1 << fault_position;
      fault_value = fault_bit_value != 0 ? fault_mask : '0;
      if (faulty)
        $display("fault in %m: word %0d bit %0d reads %0d", fault_address, fault_position, fault_bit_value != 0);
    end
  end

  // Word of the last read of each port, registered where the core loads its output
  wire       a_bist = A_BIST_EN == 1'b1;
  wire       b_bist = B_BIST_EN == 1'b1;
  wire       a_clock = a_bist ? A_BIST_CLK : A_CLK;
  wire       b_clock = b_bist ? B_BIST_CLK : B_CLK;
  logic [7:0] a_word = '0;
  logic [7:0] b_word = '0;

  always @(posedge a_clock)
    if (a_bist ? A_BIST_MEN && A_BIST_REN : A_MEN && A_REN)
      a_word <= a_bist ? A_BIST_ADDR : A_ADDR;

  always @(posedge b_clock)
    if (b_bist ? B_BIST_MEN && B_BIST_REN : B_MEN && B_REN)
      b_word <= b_bist ? B_BIST_ADDR : B_ADDR;

  assign A_DOUT = faulty && a_word == fault_word ? (core_a_dout & ~fault_mask) | fault_value : core_a_dout;
  assign B_DOUT = faulty && b_word == fault_word ? (core_b_dout & ~fault_mask) | fault_value : core_b_dout;

endmodule
