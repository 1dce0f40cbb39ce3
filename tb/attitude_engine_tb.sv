// Self-checking top-level testbench of the attitude engine
`timescale 1ns/1ps

module attitude_engine_tb;

  import attitude_pkg::*;

  // Clocks and resets
  real clk_period_ns = 7.3;
  localparam real HOST_PERIOD_NS = 20.0;

  // Inputs change this long after their clock edge and outputs are sampled at the
  // falling edge, so the bench never races the engine's gated clocks.
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real HOST_DRIVE_DELAY_NS = 2.0;

  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b1;
  logic host_rst_n = 1'b1;

  // Dump, NCO and state links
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

  // Register port
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // Test pins at their functional values once the resets are asserted
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  attitude_engine dut (.*);

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.0;
    forever #(HOST_PERIOD_NS / 2.0) host_clk = ~host_clk;
  end

  // Cycle counts
  longint cycle = 0;
  longint host_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge host_clk) host_cycle <= host_cycle + 1;

  // Verdict
  int error_count = 0;
  int max_errors = 25;

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL: stopping after %0d errors", error_count);
      finish_run();
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  task automatic clk_step();
    @(posedge clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic clk_steps(input int count);
    repeat (count) clk_step();
  endtask

  `include "register_map.svh"
  `include "link_checks.svh"
  `include "register_tasks.svh"
  `include "case_runner.svh"
  `include "directed_tests.svh"
  `include "regression_tests.svh"

  // Watchdog, in simulated time
  real watchdog_ms = 6.0;

  task automatic watchdog();
    #(watchdog_ms * 1.0e6);
    fail($sformatf("watchdog expired after %0.1f ms", watchdog_ms));
    finish_run();
  endtask

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "full_load";
    void'($value$plusargs("max_errors=%d", max_errors));
    note($sformatf("test %s, clk period %0.3f ns", test_name, clk_period_ns));

    case (test_name)
      "full_load", "partial_load", "integration", "page_switch", "host_reset": watchdog_ms = 8.0;
      "overrun", "core_reset": watchdog_ms = 12.0;
      default: watchdog_ms = regression_test_known(test_name) ? regression_watchdog_ms(test_name) : 6.0;
    endcase

    fork
      watchdog();
    join_none

    // Both resets start released and are asserted before the first clock edge, with test_mode
    // high so that the reset synchronizers pass the edge on to every flop. A two-state simulator
    // that starts with the synchronizers at zero sees no edge otherwise, and loads reset values
    // only where a clock runs during the reset.
    #(DRIVE_DELAY_NS);
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    #(DRIVE_DELAY_NS);
    test_mode = 1'b0;

    case (test_name)
      "full_load": test_full_load();
      "partial_load": run_case("partial_load", 70, 1);
      "integration": run_case("integration", 60, 1);
      "page_switch": run_case("page_switch", 80, 1);
      "corner_cases": run_case("corner_cases", 100, 1);
      "overrun": test_overrun();
      "idle": test_idle();
      "regmap": test_regmap();
      "mbist": test_mbist();
      "core_reset": test_core_reset();
      "host_reset": test_host_reset();
      "dump_burst": test_dump_burst();
      default: begin
        if (regression_test_known(test_name)) run_regression_test(test_name);
        else fail($sformatf("unknown test %s", test_name));
      end
    endcase

    finish_run();
  end

endmodule
