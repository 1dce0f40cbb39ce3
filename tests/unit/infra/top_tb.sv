// Whole engine through its pins: idle outputs after reset, quiet gates while idle, the RAM window
// to every macro, and MBIST from the register port with and without an injected fault
`timescale 1ns/1ps
module top_tb;
  import attitude_pkg::*;

  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  int errors = 0;
  int expect_macro;
  int expect_addr;

  initial begin
    if (!$value$plusargs("expect_macro=%d", expect_macro)) expect_macro = -1;
    if (!$value$plusargs("expect_addr=%d", expect_addr)) expect_addr = 0;
  end

  always #3.65 clk = !clk;
  initial begin
    #1.3;
    forever #10 host_clk = !host_clk;
  end

  logic         dump_valid = 1'b0;
  logic [103:0] dump_data = '0;
  logic         dump_ready;
  logic         nco_valid;
  logic [71:0]  nco_data;
  logic         nco_ready = 1'b1;
  logic         epoch_strobe = 1'b0;
  logic         state_valid;
  logic [63:0]  state_data;
  logic         state_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  attitude_engine dut (.*);

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(posedge host_clk);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge host_clk);
      #1;
      if (++waited > 2000) $fatal(1, "UNIT FAIL top: no acknowledge for %03x", addr);
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(posedge host_clk);
      #1;
    end
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused);
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    access(1'b0, addr, 32'd0, data);
    if ((data & mask) !== expected) begin
      $error("%s: %03x reads %08x, expected %08x under mask %08x", what, addr, data, expected, mask);
      errors++;
    end
  endtask

  // Gated clock edges while the block is idle
  int gated_edges = 0;
  bit count_edges = 1'b0;
  always @(posedge dut.vector_clk or posedge dut.pred_clk or posedge dut.nco_clk or posedge dut.state_clk or posedge dut.mbist_clk or posedge dut.disc_clk) begin
    if (count_edges) gated_edges++;
  end

  function automatic logic [63:0] width_mask(input int macro);
    if (macro < MACRO_COV0) return 64'h0000_FFFF_FFFF_FFFF;
    if (macro < MACRO_PRED) return 64'h0000_0000_FFFF_FFFF;
    return '1;
  endfunction

  initial begin
    logic [63:0] words [NUM_MACROS];
    logic [63:0] mask;
    repeat (3) @(posedge clk);
    if (scan_out !== 16'd0 || dump_ready !== 1'b0 || nco_valid !== 1'b0 || state_valid !== 1'b0 || reg_ack !== 1'b0) begin
      $error("outputs during reset: scan_out %h dump_ready %b nco_valid %b state_valid %b reg_ack %b", scan_out, dump_ready, nco_valid, state_valid, reg_ack);
      errors++;
    end
    rst_n = 1'b1;
    host_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    if (dump_ready !== 1'b0 || nco_valid !== 1'b0 || state_valid !== 1'b0) begin
      $error("link outputs not idle after reset");
      errors++;
    end

    expect_reg(12'h000, '1, ID_VALUE, "ID");
    expect_reg(12'h008, 32'h0000_01FF, 32'h0000_0000, "STATUS after reset");

    // Idle: strobes ignored and the unit gates stay shut
    count_edges = 1'b1;
    repeat (3) begin
      @(negedge clk);
      epoch_strobe = 1'b1;
      @(negedge clk);
      epoch_strobe = 1'b0;
      repeat (100) @(posedge clk);
    end
    count_edges = 1'b0;
    if (gated_edges != 0) begin
      $error("%0d gated clock edges while idle", gated_edges);
      errors++;
    end

    // Window to every macro
    for (int m = 0; m < NUM_MACROS; m++) begin
      words[m] = {$urandom, $urandom};
      write_reg(12'h1C0, {16'd0, 8'(m * 13 + 5), 4'd0, 4'(m)});
      write_reg(12'h1C4, words[m][31:0]);
      write_reg(12'h1C8, words[m][63:32]);
      write_reg(12'h1CC, 32'd1);
    end
    for (int m = 0; m < NUM_MACROS; m++) begin
      mask = width_mask(m);
      write_reg(12'h1C0, {16'd0, 8'(m * 13 + 5), 4'd0, 4'(m)});
      write_reg(12'h1C4, 32'hDEAD_BEEF);
      write_reg(12'h1C8, 32'hDEAD_BEEF);
      write_reg(12'h1CC, 32'd2);
      expect_reg(12'h1C4, mask[31:0], words[m][31:0] & mask[31:0], $sformatf("window macro %0d low", m));
      expect_reg(12'h1C8, mask[63:32], words[m][63:32] & mask[63:32], $sformatf("window macro %0d high", m));
    end
    expect_reg(12'h008, 32'h0000_0008, 32'h0000_0000, "no window error");

    // MBIST from the register port
    write_reg(12'h180, 32'd1);
    expect_reg(12'h184, 32'h0000_0001, 32'h0000_0001, "MBIST busy");
    write_reg(12'h1CC, 32'd2);
    expect_reg(12'h008, 32'h0000_0018, 32'h0000_0018, "window refused while MBIST runs");
    write_reg(12'h00C, 32'h0000_0008);
    begin
      logic [31:0] status;
      int polls = 0;
      do begin
        access(1'b0, 12'h184, 32'd0, status);
        if (++polls > 400) $fatal(1, "UNIT FAIL top: MBIST did not finish");
      end while (status[0]);
    end
    if (expect_macro < 0) begin
      expect_reg(12'h184, '1, 32'h0000_0002, "MBIST clean");
    end else begin
      expect_reg(12'h184, '1, 32'h0000_0006 | (32'd1 << (16 + expect_macro)), "MBIST fail");
      expect_reg(12'h188 + 12'(4 * expect_macro), 32'h0000_03FF, 32'h0000_0100 | 32'(expect_addr), "MBIST_FAIL entry");
    end
    expect_reg(12'h008, 32'h0000_0070, expect_macro < 0 ? 32'h0000_0020 : 32'h0000_0060, "STATUS after MBIST");

    // A second run on repaired RAMs clears every result, although the collars' clocks were shut
    if (expect_macro >= 0) begin
      logic [31:0] status;
      int polls = 0;
      fault_setup::faults_on = 1'b0;
      repeat (50) @(posedge clk);
      write_reg(12'h180, 32'd1);
      do begin
        access(1'b0, 12'h184, 32'd0, status);
        if (++polls > 400) $fatal(1, "UNIT FAIL top: second MBIST did not finish");
      end while (status[0]);
      expect_reg(12'h184, '1, 32'h0000_0002, "second MBIST clean");
      expect_reg(12'h188 + 12'(4 * expect_macro), 32'h0000_03FF, 32'h0000_0000, "MBIST_FAIL entry cleared");
    end

    if (errors == 0) $display("UNIT PASS top");
    else $fatal(1, "UNIT FAIL top: %0d errors", errors);
    $finish;
  end

  initial begin
    #3ms;
    $fatal(1, "UNIT FAIL top: watchdog");
  end

endmodule
