// Scan shift through every chain of the netlist, checked at scan_out and at each listed cell
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_cells.svh"

  logic         clk = 1'b0;
  logic         host_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         host_rst_n = 1'b1;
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
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  attitude_engine dut (.*);

  // Two complementary 0011 loads, then one load per bit of the position, so that any two cells
  // of a chain differ in at least one load
  localparam int POSITION_BITS = $clog2(LONGEST);
  localparam int LOADS = 2 + POSITION_BITS;

  function automatic logic load_bit(input int load, input int position);
    if (load == 0) return position[1];
    if (load == 1) return !position[1];
    return position[load - 2];
  endfunction

  // Expected contents, position 0 next to scan_in
  logic [LONGEST-1:0] expected [CHAINS];
  int shifts = 0;
  int port_errors = 0;
  int cell_errors = 0;
  bit failing [CHAINS];

  // The netlist starts from X and is never reset here, so a chain that is too short shows a
  // known bit at scan_out before its listed length has been shifted
  initial
    foreach (expected[chain]) expected[chain] = 'x;

  // One shift cycle of 40 ns. The two clocks rise 10 ns apart, so a cell on the wrong clock
  // takes a bit that has already moved and the chain no longer matches.
  task automatic shift(input logic [15:0] bits, input bit pulse_clk, input bit pulse_host);
    scan_in = bits;
    #5;
    clk = pulse_clk;
    #10;
    host_clk = pulse_host;
    #15;
    clk = 1'b0;
    host_clk = 1'b0;
    #10;
    shifts++;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CLOCK[chain] == "clk" ? pulse_clk : pulse_host)
        expected[chain] = {expected[chain][LONGEST-2:0], bits[chain]};
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      logic want;
      want = expected[chain][LENGTH[chain] - 1];
      if (scan_out[chain] !== want) begin
        port_errors++;
        failing[chain] = 1'b1;
        if (port_errors <= 20)
          $error("chain %0d scan_out after shift %0d is %b, expected %b", chain, shifts, scan_out[chain], want);
      end
    end
  endtask

  task automatic load(input int pattern);
    logic [15:0] bits;
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        bits[chain] = load_bit(pattern, LONGEST - 1 - cycle);
      shift(bits, 1'b1, 1'b1);
    end
  endtask

  task automatic check_cells(input string after);
    logic cells [CHAINS][LONGEST];
    read_cells(cells);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (cells[chain][position] !== expected[chain][position]) begin
          cell_errors++;
          failing[chain] = 1'b1;
          if (cell_errors <= 20)
            $error("chain %0d position %0d (%s) holds %b after %s, expected %b", chain, position,
                   cell_name(chain, position), cells[chain][position], after, expected[chain][position]);
        end
      end
    end
  endtask

  initial begin
    int cells;
    cells = 0;
    foreach (LENGTH[chain]) cells += LENGTH[chain];
    #20;

    load(0);
    check_cells("load 0");

    // Each clock alone moves only its own chains
    for (int cycle = 0; cycle < 8; cycle++) shift(16'(cycle * 16'h9249), 1'b1, 1'b0);
    for (int cycle = 0; cycle < 8; cycle++) shift(16'(cycle * 16'h4924), 1'b0, 1'b1);
    check_cells("single clocks");

    for (int pattern = 1; pattern < LOADS; pattern++) begin
      load(pattern);
      check_cells($sformatf("load %0d", pattern));
    end

    // Unload the last pattern
    load(0);
    check_cells("unload");

    if (port_errors == 0 && cell_errors == 0)
      $display("SCAN PASS: %0d chains, %0d cells, %0d shifts", CHAINS, cells, shifts);
    else begin
      string chains = "";
      foreach (failing[chain]) if (failing[chain]) chains = {chains, $sformatf(" %0d", chain)};
      $display("SCAN FAIL: %0d scan_out mismatches, %0d cell mismatches in %0d shifts, chains%s",
               port_errors, cell_errors, shifts, chains);
    end
    $finish;
  end

endmodule
