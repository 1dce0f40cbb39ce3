// Test-only stand-ins for the kit's RAM macros: the kit's behavioural core plus an injected fault.
// The instance whose path holds +fault_path=TEXT gets the fault given by +fault_kind
// (stuck, coupling, idempotent or port_b_read), +fault_addr, +fault_bit, +fault_value and, for the
// two coupling kinds, +fault_aggressor (the aggressor cell is the same bit of that address). A
// coupling fault inverts the victim when the aggressor rises, an idempotent one forces the victim
// to fault_value when the aggressor falls.
`timescale 1ns/1ps

package fault_setup;

  // A bench may switch every fault off, for a run on repaired RAMs
  bit faults_on = 1'b1;

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0) return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string kind_for(input string path);
    string fault_path;
    string kind;
    if (!$value$plusargs("fault_path=%s", fault_path)) return "none";
    if (!contains(path, fault_path)) return "none";
    if (!$value$plusargs("fault_kind=%s", kind)) kind = "stuck";
    return kind;
  endfunction

  function automatic int value_of(input string name, input int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value)) return value;
    return fallback;
  endfunction

endpackage

// Cell faults applied to the core's array just after each clock edge
`define FAULTY_CELLS(ARRAY) \
  string kind; \
  int fault_addr; \
  int fault_bit; \
  int fault_value; \
  int aggressor; \
  logic aggressor_before; \
  logic aggressor_after; \
  initial begin \
    kind = fault_setup::kind_for($sformatf("%m")); \
    fault_addr = fault_setup::value_of("fault_addr", 0); \
    fault_bit = fault_setup::value_of("fault_bit", 0); \
    fault_value = fault_setup::value_of("fault_value", 0); \
    aggressor = fault_setup::value_of("fault_aggressor", 0); \
    if (kind != "none") $display("fault %s in %m: address %0d bit %0d", kind, fault_addr, fault_bit); \
  end \
  always @(posedge A_CLK) begin \
    aggressor_before = u_core.ARRAY[aggressor][fault_bit]; \
    #0.01; \
    aggressor_after = u_core.ARRAY[aggressor][fault_bit]; \
    if (!fault_setup::faults_on) kind = "none"; \
    if (kind == "stuck") u_core.ARRAY[fault_addr][fault_bit] = fault_value[0]; \
    if (kind == "coupling" && aggressor_before === 1'b0 && aggressor_after === 1'b1) begin \
      u_core.ARRAY[fault_addr][fault_bit] = !u_core.ARRAY[fault_addr][fault_bit]; \
    end \
    if (kind == "idempotent" && aggressor_before === 1'b1 && aggressor_after === 1'b0) begin \
      u_core.ARRAY[fault_addr][fault_bit] = fault_value[0]; \
    end \
  end


module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input         A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  [7:0]  A_ADDR,
  input  [47:0] A_DIN, A_BM,
  output [47:0] A_DOUT,
  input         A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [47:0] A_BIST_DIN, A_BIST_BM
);
  SRAM_1P_behavioral_bm_bist #(.P_DATA_WIDTH(48), .P_ADDR_WIDTH(8)) u_core (.*);
  `FAULTY_CELLS(memory)
endmodule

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
  `FAULTY_CELLS(memory)
endmodule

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
  logic [31:0] b_dout_core;

  SRAM_2P_behavioral_bm_bist #(.P_DATA_WIDTH(32), .P_ADDR_WIDTH(8)) u_core (
    .A_CLK, .A_DLY, .A_MEN, .A_ADDR, .A_DIN, .A_BM, .A_WEN, .A_REN, .A_DOUT,
    .A_BIST_EN, .A_BIST_ADDR, .A_BIST_DIN, .A_BIST_BM, .A_BIST_MEN, .A_BIST_WEN, .A_BIST_REN, .A_BIST_CLK,
    .B_CLK, .B_DLY, .B_MEN, .B_ADDR, .B_DIN, .B_BM, .B_WEN, .B_REN, .B_DOUT(b_dout_core),
    .B_BIST_EN, .B_BIST_ADDR, .B_BIST_DIN, .B_BIST_BM, .B_BIST_MEN, .B_BIST_WEN, .B_BIST_REN, .B_BIST_CLK
  );

  `FAULTY_CELLS(mem_arr)

  // A port B read path fault: one data bit of one address reads stuck
  logic [7:0] b_read_addr;

  always @(posedge B_CLK) begin
    if (B_BIST_EN ? B_BIST_MEN && B_BIST_REN : B_MEN && B_REN) begin
      b_read_addr <= B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    end
  end

  assign B_DOUT = (kind == "port_b_read" && b_read_addr == 8'(fault_addr))
                ? (b_dout_core & ~(32'd1 << fault_bit)) | (32'(fault_value[0]) << fault_bit)
                : b_dout_core;
endmodule

