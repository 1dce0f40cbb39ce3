// Runs of the prompt power floor and the runs that share one sign-off slot

// Floor bookkeeping
// power_min_written is POWER_MIN as last written through the port, and the reset value after a
// core reset. A run may ask for a host reset before each floor write of a case, so that the
// write lands in the first host cycle after it, and may skip the set-up floor when it wrote
// that floor itself during MBIST.
logic [31:0] power_min_written = '0;
bit floor_write_expect_busy = 1'b0;
bit floor_write_host_reset = 1'b0;
bit setup_skip_power_min = 1'b0;
int floor_writes_done = 0;

// Case runner with the floor
task automatic floor_reset_engine();
  reset_engine();
  power_min_written = POWER_MIN_RESET_VALUE;
endtask

task automatic floor_configure_case();
  int last_setup;
  last_setup = -1;
  foreach (reg_epochs[index]) begin
    if (reg_epochs[index] < 0) begin
      if (!(setup_skip_power_min && reg_addresses[index] == ADDR_POWER_MIN))
        reg_wr(reg_addresses[index], reg_values[index]);
      if (reg_addresses[index] == ADDR_POWER_MIN)
        power_min_written = reg_values[index];
      last_setup = index;
    end
  end
  if (last_setup < 0 || reg_addresses[last_setup] != ADDR_CONTROL || !reg_values[last_setup][0])
    fail($sformatf("%s/regs.txt: the set-up does not end by enabling tracking", case_name));
endtask

// A POWER_MIN write of an epoch must be acknowledged with the value held before it, even over a
// host reset, and must read back at once. STATUS is read between the two.
task automatic floor_epoch_write(input logic [31:0] value, input int epoch);
  logic [31:0] held_value;
  logic [31:0] status;
  logic [31:0] data;
  bit acked;

  if (floor_write_host_reset) begin
    host_rst_n = 1'b0;
    reg_req = 1'b0;
    host_steps(3);
    host_rst_n = 1'b1;
  end
  reg_access_now(1'b1, ADDR_POWER_MIN, value, held_value, acked);
  if (held_value !== power_min_written)
    fail($sformatf("%s: POWER_MIN write of epoch %0d acknowledged with %h, the register held %h%s", case_name,
                   epoch, held_value, power_min_written, floor_write_host_reset ? " before the host reset" : ""));
  power_min_written = value;

  host_step();
  reg_access_now(1'b0, ADDR_STATUS, 32'd0, status, acked);
  if (floor_write_expect_busy && status[STATUS_BUSY] !== 1'b1)
    fail($sformatf("%s: STATUS %h after the POWER_MIN write of epoch %0d, expected busy (work running)",
                   case_name, status, epoch));

  host_step();
  reg_access_now(1'b0, ADDR_POWER_MIN, 32'd0, data, acked);
  if (data !== value)
    fail($sformatf("%s: POWER_MIN reads %h right after the write of %h in epoch %0d", case_name, data, value, epoch));
  floor_writes_done++;
  note($sformatf("%s: POWER_MIN %h written in epoch %0d%s, STATUS %h", case_name, value, epoch,
                 floor_write_host_reset ? " in the first host cycle after a host reset" : "", status));
endtask

task automatic floor_drive_epoch_regs();
  logic [31:0] unused;
  bit acked;
  foreach (reg_epochs[index]) begin
    if (reg_epochs[index] < 0)
      continue;
    while (!case_abort && strobes_issued <= reg_epochs[index] && !strobes_done)
      host_step();
    if (reg_addresses[index] == ADDR_CONTROL && !reg_values[index][0])
      wait_work_end();
    claim_port();
    if (case_abort) begin
      release_port();
      break;
    end
    host_step();
    if (reg_addresses[index] == ADDR_POWER_MIN)
      floor_epoch_write(reg_values[index], reg_epochs[index]);
    else
      reg_access_now(1'b1, reg_addresses[index], reg_values[index], unused, acked);
    release_port();
    if (strobes_issued > reg_epochs[index] + 1)
      fail($sformatf("%s: register write %0d of epoch %0d finished after the next strobe",
                     case_name, index, reg_epochs[index]));
  end
  epoch_regs_done = 1'b1;
endtask

task automatic floor_start_case(input string name, input int ready_percent, input bit reset_first,
                                output bit started);
  load_case(name, started);
  if (!started)
    return;
  if (reset_first)
    floor_reset_engine();

  clear_link_records();
  foreach (case_nco[index])
    nco_expected.push_back(case_nco[index]);
  foreach (case_state[index]) begin
    state_expected.push_back(case_state[index]);
    state_expected_mask.push_back('1);
  end
  nco_ready_percent = ready_percent;
  state_ready_percent = ready_percent;
  dump_ready_forbidden = 1'b0;

  case_origin_cycle = cycle;
  floor_configure_case();

  case_abort = 1'b0;
  strobe_drive_cycles.delete();
  strobes_issued = 0;
  strobes_done = 1'b0;
  dumps_done = 1'b0;
  epoch_regs_done = 1'b0;
  ready_hold_done = 1'b0;
  late_dump_reported = 1'b0;
  clk_step();
  first_strobe_cycle = case_origin_cycle + case_meta["first_strobe"];
  if (first_strobe_cycle < cycle + 20)
    first_strobe_cycle = cycle + 20;
  fork
    drive_strobes();
    drive_dumps();
    floor_drive_epoch_regs();
    drive_ready_hold();
  join_none
endtask

task automatic floor_run_case(input string name, input int ready_percent, input bit reset_first);
  bit started;
  bit complete;
  floor_start_case(name, ready_percent, reset_first, started);
  if (!started)
    return;
  wait_case_end(complete);
  check_case_status();
  check_work_cycles();
endtask

// Case power_floor alone
task automatic test_power_floor();
  floor_writes_done = 0;
  floor_write_expect_busy = 1'b1;
  floor_run_case("power_floor", 80, 1'b1);
  floor_write_expect_busy = 1'b0;
  if (floor_writes_done == 0)
    fail("power_floor wrote no POWER_MIN while tracking");
  reg_expect(ADDR_POWER_MIN, power_min_written, '1, "POWER_MIN after the case");
endtask

// Case floor_overrun
task automatic test_floor_overrun();
  int overruns;
  floor_writes_done = 0;
  floor_write_expect_busy = 1'b1;
  floor_run_case("floor_overrun", 75, 1'b1);
  floor_write_expect_busy = 1'b0;
  overruns = strobes_issued - case_state.size() / 8;
  if (overruns <= 0)
    fail("the floor_overrun case gave no overrun");
  if (floor_writes_done == 0)
    fail("floor_overrun wrote no POWER_MIN while tracking");
endtask

// One pass of case power_floor with MBIST, host resets and a core reset around it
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

  // Set-up floor written during MBIST
  mbist_fault_macro = -1;
  floor_reset_engine();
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

  // The case, with a host reset before each floor write
  floor_writes_done = 0;
  floor_write_expect_busy = 1'b1;
  floor_write_host_reset = 1'b1;
  setup_skip_power_min = 1'b1;
  floor_start_case("power_floor", 75, 1'b0, started);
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

  // Core reset alone once every output is checked, while the last epoch's dumps still flow
  deadline = cycle + 200000;
  while ((state_expected.size() > 0 || nco_expected.size() > 0) && cycle < deadline)
    clk_step();
  if (state_expected.size() > 0 || nco_expected.size() > 0)
    fail($sformatf("power_floor: %0d state beats and %0d NCO words never came",
                   state_expected.size(), nco_expected.size()));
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

  // Two epochs of floor_overrun, whose set-up writes no floor. A floor kept over the core reset
  // would gate the 64 updates of the work of strobe 1, and the case's write in epoch 0 must be
  // acknowledged with the reset value.
  clk_steps(12);
  strobe_limit = 2;
  floor_run_case("floor_overrun", 70, 1'b0);
  strobe_limit = 0;

  // Write in the first host cycle after a core reset ends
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

// Register map with POWER_MIN
function automatic logic [31:0] floor_register_mask(input logic [11:0] address);
  if (address == ADDR_POWER_MIN)
    return '1;
  return plain_register_mask(address);
endfunction

function automatic logic [31:0] floor_register_reset(input logic [11:0] address);
  if (address == ADDR_POWER_MIN)
    return POWER_MIN_RESET_VALUE;
  return plain_register_reset(address);
endfunction

task automatic floor_register_list(output logic [11:0] addresses[$]);
  addresses.delete();
  for (int address = 0; address < 12'h200; address += 4)
    if (floor_register_mask(12'(address)) != 0)
      addresses.push_back(12'(address));
  addresses.push_back(ADDR_WINDOW_DATA_LO);
  addresses.push_back(ADDR_WINDOW_DATA_HI);
endtask

task automatic floor_unmapped_list(output logic [11:0] addresses[$]);
  unmapped_list(addresses);
  for (int index = addresses.size() - 1; index >= 0; index--)
    if (addresses[index] == ADDR_POWER_MIN)
      addresses.delete(index);
endtask

// POWER_REF, VAR_CODE, VAR_CARRIER and POWER_MIN share the residual bank. Each is written in
// turn, acknowledged with its old value, and all four are read after each write.
task automatic residual_words_in_turn(ref logic [31:0] shadow[logic [11:0]]);
  logic [11:0] words[4];
  logic [31:0] value;
  words = '{ADDR_POWER_REF, ADDR_VAR_CODE, ADDR_VAR_CARRIER, ADDR_POWER_MIN};
  for (int round = 0; round < 2; round++) begin
    foreach (words[index]) begin
      value = pattern(words[index], 40 + round) ^ 32'(index);
      reg_wr_expect_before(words[index], value, shadow[words[index]], "residual bank word in turn");
      shadow[words[index]] = value;
      foreach (words[other])
        reg_expect(words[other], shadow[words[other]], '1,
                   $sformatf("residual bank word %h after the write of %h", words[other], words[index]));
    end
  end

  // Byte offsets
  reg_wr_expect_before(ADDR_POWER_MIN + 12'd2, 32'h8000_0001, shadow[ADDR_POWER_MIN], "POWER_MIN with byte offset 2");
  shadow[ADDR_POWER_MIN] = 32'h8000_0001;
  foreach (words[other])
    reg_expect(words[other] + 12'd1, shadow[words[other]], '1, "residual bank word read with byte offset 1");
endtask

task automatic test_regmap_floor();
  logic [11:0] plain[$];
  logic [11:0] unmapped[$];
  logic [11:0] read_only[$];
  logic [31:0] shadow[logic [11:0]];
  logic [31:0] previous;
  int words[$];

  floor_reset_engine();
  clear_link_records();
  dump_ready_forbidden = 1'b1;
  floor_register_list(plain);
  floor_unmapped_list(unmapped);

  // Reset values
  reg_expect(ADDR_ID, ID_VALUE, '1, "ID");
  reg_expect(ADDR_CONTROL, 32'd0, '1, "CONTROL reset");
  reg_expect(ADDR_STATUS, 32'd0, '1, "STATUS reset");
  reg_expect(ADDR_OVERRUN_COUNT, 32'd0, '1, "OVERRUN_COUNT reset");
  reg_expect(ADDR_EPOCH_COUNT, 32'd0, '1, "EPOCH_COUNT reset");
  reg_expect(ADDR_PAGE_CONTROL, 32'd0, '1, "PAGE_CONTROL reset");
  reg_expect(ADDR_MBIST_STATUS, 32'd0, '1, "MBIST_STATUS reset");
  for (int macro = 0; macro < NUM_MACROS; macro++)
    reg_expect(ADDR_MBIST_FAIL + 12'(4 * macro), 32'd0, '1, $sformatf("MBIST_FAIL[%0d] reset", macro));
  foreach (plain[index])
    reg_expect(plain[index], floor_register_reset(plain[index]), '1, "reset value");
  foreach (unmapped[index])
    reg_expect(unmapped[index], 32'd0, '1, "unmapped read");

  // Every plain register written, then all read back, twice
  for (int pass = 0; pass < 2; pass++) begin
    foreach (plain[index]) begin
      previous = pass == 0 ? floor_register_reset(plain[index]) : shadow[plain[index]];
      shadow[plain[index]] = pattern(plain[index], pass);
      if (pass == 1)
        shadow[plain[index]] = ~shadow[plain[index]];
      reg_wr_expect_before(plain[index], shadow[plain[index]], previous, "plain register");
      if (plain[index] != ADDR_WINDOW_DATA_LO && plain[index] != ADDR_WINDOW_DATA_HI)
        shadow[plain[index]] &= floor_register_mask(plain[index]);
    end
    foreach (plain[index])
      reg_expect(plain[index], shadow[plain[index]], '1, $sformatf("read back, pass %0d", pass));
  end

  // Read-only registers and unmapped addresses ignore writes
  read_only = '{ADDR_ID, ADDR_STATUS, ADDR_OVERRUN_COUNT, ADDR_EPOCH_COUNT, ADDR_MBIST_STATUS};
  for (int macro = 0; macro < NUM_MACROS; macro++)
    read_only.push_back(ADDR_MBIST_FAIL + 12'(4 * macro));
  foreach (read_only[index])
    reg_wr_expect_before(read_only[index], '1, read_only[index] == ADDR_ID ? ID_VALUE : 32'd0, "read-only register");
  foreach (unmapped[index])
    reg_wr_expect_before(unmapped[index], '1, 32'd0, "unmapped address");
  reg_expect(ADDR_ID, ID_VALUE, '1, "ID after write");
  for (int index = 1; index < read_only.size(); index++)
    reg_expect(read_only[index], 32'd0, '1, "read-only register after write");
  foreach (unmapped[index])
    reg_expect(unmapped[index], 32'd0, '1, "unmapped address after write");
  foreach (plain[index])
    reg_expect(plain[index], shadow[plain[index]], '1, "plain register after writes elsewhere");
  reg_expect(ADDR_CONTROL, 32'd0, '1, "CONTROL after writes elsewhere");

  // Residual bank words in turn
  residual_words_in_turn(shadow);

  // Address bits 1:0 are ignored
  reg_wr(ADDR_BASELINE + 12'd1, 32'h0BAD_F00D);
  reg_expect(ADDR_BASELINE, 32'h0BAD_F00D, '1, "write with byte offset 1");
  reg_expect(ADDR_BASELINE + 12'd3, 32'h0BAD_F00D, '1, "read with byte offset 3");

  // Window into every macro while tracking is stopped
  for (int macro = 0; macro < NUM_MACROS; macro++) begin
    window_write(macro, 13 * macro + 1, pattern(macro, 11), pattern(macro, 12));
    window_write(macro, 255 - macro, pattern(macro, 21), pattern(macro, 22));
  end
  for (int macro = 0; macro < NUM_MACROS; macro++) begin
    window_expect(macro, 13 * macro + 1, pattern(macro, 11), pattern(macro, 12), "window read");
    window_expect(macro, 255 - macro, pattern(macro, 21), pattern(macro, 22), "window read");
  end
  reg_expect_bit(ADDR_STATUS, STATUS_WINDOW_ERROR, 1'b0, "no window error while stopped");

  // Geometry port writes the inactive page (page 1 after reset)
  words = '{0, 5, 77, 127};
  foreach (words[index]) begin
    reg_wr_expect_before(ADDR_GEOMETRY + 12'(8 * words[index]), pattern(words[index], 31), 32'd0, "geometry");
    reg_wr_expect_before(ADDR_GEOMETRY + 12'(8 * words[index] + 4), pattern(words[index], 32), 32'd0, "geometry");
  end
  foreach (words[index]) begin
    reg_expect(ADDR_GEOMETRY + 12'(8 * words[index]), pattern(words[index], 31), '1, "geometry low half");
    reg_expect(ADDR_GEOMETRY + 12'(8 * words[index] + 4), pattern(words[index], 32), '1, "geometry high half");
  end
  window_expect(MACRO_GEOM, 128 + 77, pattern(77, 31), pattern(77, 32), "geometry word through the window");
  window_write(MACRO_GEOM, 128 + 20, 32'h1357_9BDF, 32'h2468_ACE0);
  reg_expect(ADDR_GEOMETRY + 12'(8 * 20), 32'h1357_9BDF, '1, "window word through the geometry port, low");
  reg_expect(ADDR_GEOMETRY + 12'(8 * 20 + 4), 32'h2468_ACE0, '1, "window word through the geometry port, high");

  // A low half is staged until the high half is written
  reg_wr(ADDR_GEOMETRY + 12'(8 * 5), 32'h5555_0001);
  reg_expect(ADDR_GEOMETRY + 12'(8 * 5), pattern(5, 31), '1, "staged low half not yet in the RAM");
  reg_wr(ADDR_GEOMETRY + 12'(8 * 5 + 4), 32'h5555_0002);
  reg_expect(ADDR_GEOMETRY + 12'(8 * 5), 32'h5555_0001, '1, "staged low half written with the high half");
  reg_expect(ADDR_GEOMETRY + 12'(8 * 5 + 4), 32'h5555_0002, '1, "high half");

  // Page marked ready: it stays pending while stopped and refuses geometry writes
  reg_wr(ADDR_PAGE_CONTROL, 32'd1);
  reg_expect(ADDR_PAGE_CONTROL, 32'd1, 32'h3, "PAGE_CONTROL pending, active page 0");
  reg_expect_bit(ADDR_STATUS, STATUS_PAGE_PENDING, 1'b1, "STATUS.page_pending");
  reg_expect_bit(ADDR_STATUS, STATUS_ACTIVE_PAGE, 1'b0, "STATUS.active_page");
  reg_wr(ADDR_GEOMETRY, 32'hDEAD_0001);
  reg_wr(ADDR_GEOMETRY + 12'd4, 32'hDEAD_0002);
  reg_expect(ADDR_GEOMETRY, pattern(0, 31), '1, "geometry write ignored while pending, low");
  reg_expect(ADDR_GEOMETRY + 12'd4, pattern(0, 32), '1, "geometry write ignored while pending, high");
  reg_expect_bit(ADDR_STATUS, STATUS_WINDOW_ERROR, 1'b1, "window error after a pending-page write");
  clear_window_error();
  reg_expect_bit(ADDR_STATUS, STATUS_PAGE_PENDING, 1'b1, "page still pending");

  // Tracking refuses state writes, window commands and MBIST starts
  reg_wr(ADDR_STATE + 12'd12, 32'h0001_2345);
  reg_expect(ADDR_STATE + 12'd12, 32'h0001_2345, '1, "STATE write while stopped");
  dump_ready_forbidden = 1'b0;
  reg_wr(ADDR_CONTROL, 32'd1);
  reg_expect(ADDR_CONTROL, 32'd1, '1, "CONTROL.track_enable");
  reg_expect_bit(ADDR_STATUS, STATUS_TRACKING, 1'b1, "STATUS.tracking");
  reg_wr(ADDR_STATE + 12'd12, 32'h0006_789A);
  reg_expect(ADDR_STATE + 12'd12, 32'h0001_2345, '1, "STATE write ignored while tracking");

  window_write(MACRO_NCO, 13 * MACRO_NCO + 1, 32'hFFFF_0000, 32'h0000_FFFF);
  reg_expect_bit(ADDR_STATUS, STATUS_WINDOW_ERROR, 1'b1, "window write while tracking");
  clear_window_error();
  reg_wr(ADDR_WINDOW_SELECT, {16'h0, 8'(13 * MACRO_ACC0 + 1), 4'h0, 4'(MACRO_ACC0)});
  reg_wr(ADDR_WINDOW_DATA_LO, 32'h0F0F_0F0F);
  reg_wr(ADDR_WINDOW_COMMAND, 32'd2);
  reg_expect(ADDR_WINDOW_DATA_LO, 32'h0F0F_0F0F, '1, "window read refused while tracking");
  reg_expect_bit(ADDR_STATUS, STATUS_WINDOW_ERROR, 1'b1, "window read while tracking");
  clear_window_error();

  reg_wr(ADDR_MBIST_CONTROL, 32'd1);
  host_steps(200);
  reg_expect(ADDR_MBIST_STATUS, 32'd0, 32'h7, "MBIST start ignored while tracking");
  reg_expect_bit(ADDR_STATUS, STATUS_MBIST_BUSY, 1'b0, "STATUS.mbist_busy while tracking");

  reg_wr(ADDR_CONTROL, 32'd0);
  reg_expect_bit(ADDR_STATUS, STATUS_TRACKING, 1'b0, "tracking stopped");
  dump_ready_forbidden = 1'b1;
  window_expect(MACRO_NCO, 13 * MACRO_NCO + 1, pattern(MACRO_NCO, 11), pattern(MACRO_NCO, 12),
                "word kept after a refused window write");
  reg_expect(ADDR_EPOCH_COUNT, 32'd0, '1, "EPOCH_COUNT with no strobe");
endtask

// Host resets in test mode
// The host reset pin acts without its synchronizer, so reg_ack must be low in the cycle after the
// pin falls. The reset meets a write at each host cycle of its round trip, the last ones after
// reg_ack has risen, and the host side must take a read in the first cycle after the reset.
task automatic test_mode_host_resets();
  localparam logic [11:0] ADDRESS = ADDR_BASELINE + 12'd12;
  bit ack_seen;
  bit acked;
  int acks_met;
  int took_new;
  logic [31:0] old_value;
  logic [31:0] new_value;
  logic [31:0] data;

  test_mode = 1'b1;
  clk_steps(4);
  acks_met = 0;
  took_new = 0;
  for (int delay = 0; delay < 8; delay++) begin
    old_value = 32'h7E57_0000 | delay;
    new_value = 32'h7E57_8000 | delay;
    reg_wr(ADDRESS, old_value);

    claim_port();
    host_step();
    reg_write = 1'b1;
    reg_addr = ADDRESS;
    reg_wdata = new_value;
    reg_req = 1'b1;
    ack_seen = 1'b0;
    repeat (delay) begin
      host_step();
      ack_seen |= reg_ack === 1'b1;
    end
    acks_met += ack_seen;
    host_rst_n = 1'b0;
    reg_req = 1'b0;
    host_step();
    if (reg_ack !== 1'b0)
      fail($sformatf("test mode: reg_ack %b in a host reset %0d cycles into a write", reg_ack, delay));
    host_steps(2);
    host_rst_n = 1'b1;
    reg_access_now(1'b0, ADDRESS, 32'd0, data, acked);
    release_port();

    if (data === new_value)
      took_new++;
    else if (data !== old_value || ack_seen)
      fail($sformatf("test mode: host reset %0d cycles into a write: read %h, expected %h%s", delay, data, new_value,
                     ack_seen ? "" : $sformatf(" or %h", old_value)));
  end
  if (acks_met == 0)
    fail("test mode: no host reset met a raised acknowledge");
  note($sformatf("test mode host resets: %0d of 8 writes performed, %0d met reg_ack high", took_new, acks_met));
  test_mode = 1'b0;
  clk_steps(4);
endtask

// Dispatch
function automatic bit power_floor_test_known(input string name);
  case (name)
    "partial_burst", "regmap_floor", "integration_corners", "power_floor", "power_floor_case", "floor_overrun",
    "regmap_test_mode_host_reset", "power_floor_regmap":
      return 1'b1;
    default:
      return 1'b0;
  endcase
endfunction

// Simulated time of each run at the 7.3 ns clock, with at least half again as margin
function automatic real power_floor_watchdog_ms(input string name);
  case (name)
    "partial_burst": return 4.0;
    "regmap_floor": return 0.5;
    "integration_corners": return 5.0;
    "power_floor": return 3.0;
    "power_floor_regmap": return 3.5;
    default: return 1.5;
  endcase
endfunction

task automatic run_power_floor_test(input string name);
  case (name)
    // Case partial_load with random ready, then its first three epochs with every dump offered
    // from the cycle after its strobe, so the dump link back-pressures at the strobe boundary
    "partial_burst": begin
      run_case("partial_load", 70, 1'b1);
      test_dump_burst();
    end

    // Register map with POWER_MIN as a plain register at 0x02C (reset value, read and write,
    // the residual bank's four words written in turn), and every other check of the register map,
    // then host resets in test mode at each host cycle of a write
    "regmap_floor": begin
      test_regmap_floor();
      test_mode_host_resets();
    end

    // The host resets in test mode alone, after a reset of both domains
    "regmap_test_mode_host_reset": begin
      floor_reset_engine();
      test_mode_host_resets();
    end

    // Case integration (1 to 20 ms, bit edges, a work with no channel), then case corner_cases
    // (crafted variances, a page switch of a 2 ms channel, a disabled channel, filter latency)
    "integration_corners": begin
      run_case("integration", 60, 1'b1);
      run_case("corner_cases", 100, 1'b1);
    end

    // POWER_MIN written during MBIST, case power_floor with a host reset before each floor
    // write and one alone in mid-traffic, a core reset that clears the floor, then case
    // floor_overrun (floor kept by the open buffer through an overrun)
    "power_floor": begin
      test_power_floor_all();
      test_floor_overrun();
    end

    // Runs power_floor and regmap_floor in turn, in one slot of the sign-off's twelve
    "power_floor_regmap": begin
      test_power_floor_all();
      test_floor_overrun();
      test_regmap_floor();
      test_mode_host_resets();
    end

    // Case power_floor alone, each floor write checked and read back
    "power_floor_case": test_power_floor();

    // Case floor_overrun alone
    "floor_overrun": test_floor_overrun();

    default: fail($sformatf("unknown test %s", name));
  endcase
  note($sformatf("run %s ended", name));
endtask
