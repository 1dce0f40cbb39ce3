// Runs of the prompt power floor, POWER_MIN (release 1.3)

// Case power_floor: a sum exactly at the floor is kept and one just below it is gated (the
// state headers' update counts show it), and each floor written while work runs applies from
// the buffer that opens at the next work start
task automatic test_power_floor();
  floor_writes_done = 0;
  floor_write_expect_busy = 1'b1;
  run_case("power_floor", 80, 1'b1);
  floor_write_expect_busy = 1'b0;
  if (floor_writes_done == 0)
    fail("power_floor wrote no POWER_MIN while tracking");
  reg_expect(ADDR_POWER_MIN, power_min_written, '1, "POWER_MIN after the case");
endtask

// Case floor_overrun: during an overrun the open buffer keeps its floor, and a slot written
// first by a sum at the floor and then by one below it ends without a measurement
task automatic test_floor_overrun();
  int overruns;
  floor_writes_done = 0;
  floor_write_expect_busy = 1'b1;
  run_case("floor_overrun", 75, 1'b1);
  floor_write_expect_busy = 1'b0;
  overruns = strobes_issued - case_state.size() / 8;
  if (overruns <= 0)
    fail("the floor_overrun case gave no overrun");
  if (floor_writes_done == 0)
    fail("floor_overrun wrote no POWER_MIN while tracking");
endtask

// The run power_floor, in one pass of case power_floor to keep the runs short:
// - a POWER_MIN write during MBIST is performed and reads back, and tracking captures it when it
//   opens a buffer (the case's set-up floor is written during MBIST only);
// - a sum exactly at the floor is kept and one just below it is gated, which the state headers'
//   update counts show, and each floor written while work runs applies from the buffer that
//   opens at the next work start;
// - each of those writes lands in the first host cycle after a host reset, and a host reset
//   alone in mid-traffic keeps the floor (a read in the first host cycle after it, and the
//   case's outputs);
// - a core reset alone in mid-traffic clears the floor, which then gates nothing (two epochs of
//   case floor_overrun), and a write in the first host cycle after a core reset is performed.
// Case floor_overrun runs in the run overrun.
task automatic test_power_floor_all();
  bit loaded;
  bit started;
  bit acked;
  bit found;
  longint start;
  longint duration;
  longint deadline;
  logic [31:0] floor;
  logic [31:0] status;
  logic [31:0] data;
  logic [31:0] held_value;
  logic [11:0] residual_words[3];

  load_case("power_floor", loaded);
  if (!loaded)
    return;
  found = 1'b0;
  foreach (reg_epochs[index])
    if (reg_epochs[index] < 0 && reg_addresses[index] == ADDR_POWER_MIN) begin
      floor = reg_values[index];
      found = 1'b1;
    end
  if (!found || floor === POWER_MIN_RESET_VALUE) begin
    fail("power_floor sets no POWER_MIN before tracking");
    return;
  end

  // POWER_MIN written during MBIST
  mbist_fault_macro = -1;
  reset_engine();
  clear_link_records();
  dump_ready_forbidden = 1'b1;
  start = cycle;
  reg_wr(ADDR_MBIST_CONTROL, 32'd1);
  reg_wr_expect_before(ADDR_POWER_MIN, floor, POWER_MIN_RESET_VALUE, "POWER_MIN write during MBIST");
  reg_expect(ADDR_POWER_MIN, floor, '1, "POWER_MIN read back during MBIST");
  reg_rd(ADDR_MBIST_STATUS, status);
  if (status[0] !== 1'b1)
    fail($sformatf("MBIST_STATUS %h: MBIST ended before the POWER_MIN write was checked", status));
  wait_mbist(start, duration, status);
  note($sformatf("MBIST took %0d cycles with a POWER_MIN write of %h", duration, floor));
  check_mbist_result("MBIST with a POWER_MIN write");
  reg_expect(ADDR_POWER_MIN, floor, '1, "POWER_MIN after MBIST");
  power_min_written = floor;

  // The case, with its set-up floor from MBIST and a host reset before each floor write
  floor_writes_done = 0;
  floor_write_expect_busy = 1'b1;
  floor_write_host_reset = 1'b1;
  setup_skip_power_min = 1'b1;
  start_case("power_floor", 75, 1'b0, started);
  setup_skip_power_min = 1'b0;
  if (!started)
    return;

  // Host reset alone while dumps flow and the work of strobe 2 runs
  while (strobes_issued < 3 && !strobes_done)
    clk_step();
  clk_steps(1000);
  claim_port();
  held_value = power_min_written;
  if (held_value === POWER_MIN_RESET_VALUE)
    fail("POWER_MIN still at its reset value before the host reset");
  host_step();
  host_rst_n = 1'b0;
  reg_req = 1'b0;
  host_steps(3);
  host_rst_n = 1'b1;
  reg_access_now(1'b0, ADDR_POWER_MIN, 32'd0, data, acked);
  release_port();
  if (data !== held_value)
    fail($sformatf("POWER_MIN reads %h in the first host cycle after a host reset, it held %h", data, held_value));
  note($sformatf("host reset alone: POWER_MIN kept at %h", data));

  // Core reset alone once every output of the case is checked, while the last epoch's dumps flow
  deadline = cycle + 200000;
  while ((state_expected.size() > 0 || nco_expected.size() > 0) && cycle < deadline)
    clk_step();
  if (state_expected.size() > 0 || nco_expected.size() > 0)
    fail($sformatf("power_floor: %0d state beats and %0d NCO words never came", state_expected.size(), nco_expected.size()));
  if (dumps_done)
    fail("power_floor: every dump was sent before the core reset, which is then not in mid-traffic");
  floor_write_host_reset = 1'b0;
  floor_write_expect_busy = 1'b0;
  if (floor_writes_done != 4)
    fail($sformatf("power_floor: %0d POWER_MIN writes while tracking, the case has 4", floor_writes_done));
  held_value = power_min_written;
  if (held_value === POWER_MIN_RESET_VALUE)
    fail("POWER_MIN at its reset value before the core reset, so the reset could not show");
  note($sformatf("core reset with POWER_MIN %h, %0d NCO words and %0d dumps taken, dump_valid %0b",
                 held_value, nco_taken, dump_taken, dump_valid));
  clk_step();
  rst_n = 1'b0;
  case_abort = 1'b1;
  clk_steps(40);
  rst_n = 1'b1;
  power_min_written = POWER_MIN_RESET_VALUE;
  abandon_case();
  dump_ready_forbidden = 1'b1;

  reg_expect(ADDR_POWER_MIN, POWER_MIN_RESET_VALUE, '1, "POWER_MIN after a core reset alone");
  reg_expect(ADDR_POWER_REF, POWER_REF_RESET, '1, "POWER_REF after a core reset alone");
  reg_expect(ADDR_CONTROL, 32'd0, '1, "core reset stops tracking");

  // The first two epochs of case floor_overrun, whose set-up leaves POWER_MIN as it is: a floor
  // kept over the core reset would gate the 64 updates of the work of strobe 1, and its write
  // in epoch 0 must be acknowledged with the reset value
  clk_steps(12);
  strobe_limit = 2;
  run_case("floor_overrun", 70, 1'b0);
  strobe_limit = 0;

  // A write in the first host cycle after a core reset ends
  claim_port();
  clk_step();
  rst_n = 1'b0;
  clk_steps(6);
  rst_n = 1'b1;
  host_step();
  reg_access_now(1'b1, ADDR_POWER_MIN, 32'h0000_2000, data, acked);
  release_port();
  if (data !== POWER_MIN_RESET_VALUE)
    fail($sformatf("POWER_MIN write after a core reset acknowledged with %h, expected the reset value", data));
  power_min_written = 32'h0000_2000;
  reg_expect(ADDR_POWER_MIN, 32'h0000_2000, '1, "POWER_MIN written in the first host cycle after a core reset");
  residual_words = '{ADDR_POWER_REF, ADDR_VAR_CODE, ADDR_VAR_CARRIER};
  foreach (residual_words[index])
    reg_expect(residual_words[index], plain_register_reset(residual_words[index]), '1,
               "residual bank word after a core reset and a POWER_MIN write");
endtask
