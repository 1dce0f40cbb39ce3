// Four-state reset check: no control output is unknown once the resets have acted
`timescale 1ns/1ps

module reset_x_tb;

  logic         clk = 1'b0;
  logic         host_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         host_rst_n = 1'b0;
  logic         dump_valid = 1'b0;
  logic [103:0] dump_data = '0;
  logic         dump_ready;
  logic         nco_valid;
  logic [71:0]  nco_data;
  logic         nco_ready = 1'b0;
  logic         epoch_strobe = 1'b0;
  logic         state_valid;
  logic [63:0]  state_data;
  logic         state_ready = 1'b0;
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

  always #3.65 clk = ~clk;

  initial begin
    #3.0;
    forever #10.0 host_clk = ~host_clk;
  end

  int unknown_count = 0;
  bit checking = 1'b0;

  task automatic check_controls(input string where);
    if ($isunknown({dump_ready, nco_valid, state_valid, reg_ack})) begin
      unknown_count++;
      if (unknown_count <= 10)
        $error("unknown control output %s: dump_ready %b nco_valid %b state_valid %b reg_ack %b",
               where, dump_ready, nco_valid, state_valid, reg_ack);
    end
  endtask

  always @(negedge clk)
    if (checking)
      check_controls("at a clk edge");

  always @(negedge host_clk)
    if (checking)
      check_controls("at a host_clk edge");

  initial begin
    // Both resets held from time zero; the check starts once each domain has seen a few edges
    repeat (4) @(posedge host_clk);
    checking = 1'b1;
    repeat (4) @(posedge host_clk);

    @(negedge clk);
    rst_n = 1'b1;
    @(negedge host_clk);
    host_rst_n = 1'b1;

    repeat (500) @(posedge clk);
    checking = 1'b0;

    if (unknown_count == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL: %0d samples with an unknown control output", unknown_count);
    $finish;
  end

endmodule
