// Stand-in for the kit's RM_IHPSG13_1P_256x64_c2_bm_bist: its behavioural core with cell faults
`timescale 1ns/1ps

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN, A_BM,
  output [63:0] A_DOUT,
  input         A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN, A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(.P_DATA_WIDTH(64), .P_ADDR_WIDTH(8)) u_core (.*);

  // +stuck=PATH:ADDRESS:BIT:VALUE and +coupling=PATH:AGGRESSOR:VICTIM:BIT act on the instance
  // whose hierarchical name contains PATH
  bit stuck = 1'b0;
  int stuck_address;
  int stuck_bit;
  int stuck_value;
  bit coupling = 1'b0;
  int aggressor;
  int victim;
  int coupling_bit;

  function automatic bit names_me(input string path);
    string me = $sformatf("%m");
    if (path.len() == 0) return 1'b0;
    for (int start = 0; start + path.len() <= me.len(); start++)
      if (me.substr(start, start + path.len() - 1) == path) return 1'b1;
    return 1'b0;
  endfunction

  // PATH:A:B:C, the path taken up to the first colon
  function automatic bit fault_for_me(input string option, output int first, output int second, output int third);
    string text;
    int colon;
    if (!$value$plusargs({option, "=%s"}, text)) return 1'b0;
    colon = -1;
    for (int index = 0; index < text.len(); index++)
      if (text[index] == ":" && colon < 0) colon = index;
    if (colon <= 0) $fatal(1, "+%s=%s: expected PATH:NUMBER:NUMBER:NUMBER", option, text);
    if (!names_me(text.substr(0, colon - 1))) return 1'b0;
    if ($sscanf(text.substr(colon + 1, text.len() - 1), "%d:%d:%d", first, second, third) != 3)
      $fatal(1, "+%s=%s: expected PATH:NUMBER:NUMBER:NUMBER", option, text);
    return 1'b1;
  endfunction

  initial begin
    stuck = fault_for_me("stuck", stuck_address, stuck_bit, stuck_value);
    coupling = fault_for_me("coupling", aggressor, victim, coupling_bit);
    if (stuck) $display("fault in %m: address %0d bit %0d stuck at %0d", stuck_address, stuck_bit, stuck_value);
    if (coupling) $display("fault in %m: address %0d bit %0d inverts when address %0d rises", victim, coupling_bit, aggressor);
  end

  // Faults act on the array just after each edge of the core clock. The victim of a coupling
  // fault inverts when the same bit of the aggressor word rises.
  logic aggressor_before;

  always @(posedge u_core.CLK_MUX) begin
    if (coupling) aggressor_before = u_core.memory[aggressor][coupling_bit];
    #0.01;
    if (coupling && aggressor_before === 1'b0 && u_core.memory[aggressor][coupling_bit] === 1'b1)
      u_core.memory[victim][coupling_bit] = !u_core.memory[victim][coupling_bit];
    if (stuck) u_core.memory[stuck_address][stuck_bit] = stuck_value[0];
  end

endmodule
