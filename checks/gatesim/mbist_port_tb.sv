// MBIST of the netlist run and read back through the register port
`timescale 1ns/1ps

module mbist_port_tb;

  localparam int MACROS = 11;

  logic         clk = 1'b0;
  logic         host_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         host_rst_n = 1'b0;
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

  always #3.65 clk = !clk;

  initial begin
    #1.3;
    forever #10 host_clk = !host_clk;
  end

  int errors = 0;

  // Four-phase access, inputs changed 2 ns after the host edge and reg_ack sampled at the falling edge
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited = 0;
    @(posedge host_clk);
    #2;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(negedge host_clk);
      if (++waited > 200) begin
        $display("MBIST FAIL: no acknowledge for %03x", address);
        $fatal(1, "register port hung");
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    @(posedge host_clk);
    #2;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge host_clk);
      if (++waited > 200) begin
        $display("MBIST FAIL: acknowledge for %03x never dropped", address);
        $fatal(1, "register port hung");
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] want, input string what);
    logic [31:0] data;
    access(1'b0, address, '0, data);
    if ((data & mask) !== (want & mask)) begin
      errors++;
      $error("%s: %03x reads %08x, expected %08x under mask %08x", what, address, data, want, mask);
    end
  endtask

  // Expected failures, +expect=MACRO:ADDRESS[,MACRO:ADDRESS...], port A
  bit fails [MACROS];
  int fail_address [MACROS];
  string expectation = "clean";

  function automatic void read_expectation();
    string text;
    string item;
    int macro;
    int address;
    if (!$value$plusargs("expect=%s", text)) return;
    expectation = text;
    text = {text, ","};
    item = "";
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] != ",") begin
        item = {item, string'(text[index])};
        continue;
      end
      if ($sscanf(item, "%d:%d", macro, address) != 2 || macro < 0 || macro >= MACROS)
        $fatal(1, "+expect=%s: expected MACRO:ADDRESS pairs", expectation);
      fails[macro] = 1'b1;
      fail_address[macro] = address;
      item = "";
    end
  endfunction

  initial begin
    logic [31:0] status;
    logic [31:0] fail_mask;
    int polls;
    fail_mask = '0;
    polls = 0;
    read_expectation();
    foreach (fails[macro]) fail_mask[16 + macro] = fails[macro];

    repeat (4) @(posedge host_clk);
    rst_n = 1'b1;
    host_rst_n = 1'b1;
    repeat (20) @(posedge clk);

    expect_register(12'h000, '1, 32'h5654_4C01, "ID");
    expect_register(12'h184, '1, 32'h0000_0000, "MBIST_STATUS after reset");

    // Start, and poll until busy drops
    access(1'b1, 12'h180, 32'd1, status);
    do begin
      access(1'b0, 12'h184, '0, status);
      if (++polls > 2000) begin
        $display("MBIST FAIL: still busy after %0d polls, MBIST_STATUS %08x", polls, status);
        $fatal(1, "MBIST did not finish");
      end
    end while (status[0] !== 1'b0);

    expect_register(12'h184, '1, {5'd0, fail_mask[26:16], 13'd0, fail_mask != 0, 2'b10}, "MBIST_STATUS");
    for (int macro = 0; macro < MACROS; macro++)
      expect_register(12'h188 + 12'(4 * macro), '1, fails[macro] ? 32'h100 | 32'(fail_address[macro]) : 32'd0,
                      $sformatf("MBIST_FAIL[%0d]", macro));
    expect_register(12'h008, 32'h0000_0070, fail_mask != 0 ? 32'h0000_0060 : 32'h0000_0020, "STATUS");

    if (errors == 0)
      $display("MBIST PASS: %s after %0d polls", expectation, polls);
    else
      $display("MBIST FAIL: %0d register mismatches, expected %s", errors, expectation);
    $finish;
  end

  initial begin
    #2ms;
    $display("MBIST FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
