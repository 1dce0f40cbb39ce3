// Directed runs

function automatic logic [31:0] pattern(input int address, input int salt);
  logic [31:0] value;
  value = 32'h9E37_79B9 * (address + 1) ^ (32'h7F4A_7C15 * (salt + 3));
  return value ^ (value >> 13);
endfunction

function automatic void print_epoch_window();
  if (strobe_times_ns.size() < 2)
    return;
  $display("FIGURE epochs_start_ns %0.1f", strobe_times_ns[0]);
  $display("FIGURE epochs_end_ns %0.1f", strobe_times_ns[strobe_times_ns.size() - 1]);
endfunction

// Plain read/write configuration registers and the bits they keep
function automatic logic [31:0] plain_register_mask(input logic [11:0] address);
  if (address == ADDR_EPOCH_SECONDS || address == ADDR_POWER_REF
      || address == ADDR_VAR_CODE || address == ADDR_VAR_CARRIER
      || address == ADDR_POWER_MIN)
    return '1;
  if (address >= ADDR_BASELINE && address < ADDR_BASELINE + 4 * NUM_BASELINES)
    return '1;
  if (address >= ADDR_PROCESS_NOISE && address < ADDR_PROCESS_NOISE + 4 * NUM_STATES)
    return '1;
  if (address >= ADDR_STATE && address < ADDR_STATE + 4 * NUM_STATES)
    return '1;
  if (address >= ADDR_CHANNEL && address < ADDR_CHANNEL + 4 * NUM_CHANNELS)
    return CHANNEL_MASK;
  if (address == ADDR_WINDOW_SELECT)
    return WINDOW_SELECT_MASK;
  return '0;
endfunction

function automatic logic [31:0] plain_register_reset(input logic [11:0] address);
  case (address)
    ADDR_EPOCH_SECONDS: return EPOCH_SECONDS_RESET;
    ADDR_POWER_REF: return POWER_REF_RESET;
    ADDR_VAR_CODE: return VAR_CODE_RESET;
    ADDR_VAR_CARRIER: return VAR_CARRIER_RESET;
    ADDR_POWER_MIN: return POWER_MIN_RESET_VALUE;
    default: return '0;
  endcase
endfunction

task automatic plain_register_list(output logic [11:0] addresses[$]);
  addresses.delete();
  for (int address = 0; address < 12'h200; address += 4)
    if (plain_register_mask(12'(address)) != 0)
      addresses.push_back(12'(address));
  addresses.push_back(ADDR_WINDOW_DATA_LO);
  addresses.push_back(ADDR_WINDOW_DATA_HI);
endtask

task automatic unmapped_list(output logic [11:0] addresses[$]);
  int mbist_end;
  addresses.delete();
  addresses = '{12'h054, 12'h058, 12'h05C, 12'h098, 12'h09C, 12'h0D8, 12'h0DC,
                12'h0F0, 12'h0FC, 12'h1D0, 12'h1FC, 12'h200, 12'h404, 12'h7FC, 12'hC00, 12'hFFC};
  mbist_end = ADDR_MBIST_FAIL + 4 * NUM_MACROS;
  for (int address = mbist_end; address < ADDR_WINDOW_SELECT; address += 4)
    addresses.push_back(12'(address));
endtask

task automatic window_command(input int macro, input int word, input int command);
  reg_wr(ADDR_WINDOW_SELECT, {16'h0, 8'(word), 4'h0, 4'(macro)});
  reg_wr(ADDR_WINDOW_COMMAND, 32'(command));
endtask

task automatic window_write(input int macro, input int word, input logic [31:0] low, input logic [31:0] high);
  reg_wr(ADDR_WINDOW_DATA_LO, low);
  reg_wr(ADDR_WINDOW_DATA_HI, high);
  window_command(macro, word, 1);
endtask

task automatic window_expect(input int macro, input int word, input logic [31:0] low,
                             input logic [31:0] high, input string what);
  reg_wr(ADDR_WINDOW_DATA_LO, ~low);
  reg_wr(ADDR_WINDOW_DATA_HI, ~high);
  window_command(macro, word, 2);
  reg_expect(ADDR_WINDOW_DATA_LO, low, '1, $sformatf("%s, macro %0d word %0d low", what, macro, word));
  reg_expect(ADDR_WINDOW_DATA_HI, high & window_high_mask(macro), '1,
             $sformatf("%s, macro %0d word %0d high", what, macro, word));
endtask

task automatic clear_window_error();
  reg_wr(ADDR_STATUS_CLEAR, 32'd1 << STATUS_WINDOW_ERROR);
  reg_expect_bit(ADDR_STATUS, STATUS_WINDOW_ERROR, 1'b0, "window error cleared");
endtask

// Full load with the filter figures
task automatic check_busy_during_work();
  logic [31:0] status;
  while (strobes_issued < 2 && !strobes_done)
    clk_step();
  clk_steps(3000);
  reg_rd(ADDR_STATUS, status);
  if (status[STATUS_TRACKING] !== 1'b1 || status[STATUS_BUSY] !== 1'b1)
    fail($sformatf("STATUS %h while the filter runs, expected tracking and busy", status));
endtask

task automatic test_full_load();
  bit started;
  bit complete;
  filter_cycles_max = 0;
  start_case("full_load", 85, 1'b1, started);
  if (!started)
    return;
  fork
    check_busy_during_work();
  join_none
  wait_case_end(complete);
  check_case_status();
  $display("FIGURE filter_cycles %0d", filter_cycles_max);
  $display("FIGURE filter_start_ns %0.1f", filter_start_ns);
  $display("FIGURE filter_end_ns %0.1f", filter_end_ns);
  print_epoch_window();
endtask

// Early strobes, then ready held low across a strobe
task automatic test_overrun();
  int overruns;
  run_case("overrun", 75, 1'b1);
  overruns = strobes_issued - case_state.size() / 8;
  if (overruns <= 0)
    fail("the overrun case gave no overrun");

  reg_wr(ADDR_STATUS_CLEAR, 32'd1 << STATUS_OVERRUN);
  reg_expect(ADDR_OVERRUN_COUNT, 32'd0, 32'h0000_FFFF, "OVERRUN_COUNT after clear");
  reg_expect_bit(ADDR_STATUS, STATUS_OVERRUN, 1'b0, "STATUS.overrun after clear");

  hold_from_strobe = 2;
  hold_to_strobe = 3;
  hold_to_offset = 2000;
  run_case("backpressure", 80, 1'b1);
  hold_from_strobe = -1;
  overruns = strobes_issued - case_state.size() / 8;
  if (overruns <= 0)
    fail("ready held low across a strobe gave no overrun");
endtask

// Tracking stopped with strobes, dumps and the register port live
task automatic idle_dump_source(input int strobes);
  int index;
  index = 0;
  dump_valid = 1'b1;
  while (strobes_issued < strobes && !case_abort) begin
    dump_data = dump_words.size() > 0 ? dump_words[index % dump_words.size()] : {8'h0, 96'(index)};
    index++;
    clk_steps(3);
  end
  dump_valid = 1'b0;
endtask

task automatic idle_strobes(input int strobes, input int spacing);
  clk_step();
  for (int k = 0; k < strobes; k++) begin
    clk_steps(spacing - 1);
    epoch_strobe = 1'b1;
    strobes_issued++;
    clk_step();
    epoch_strobe = 1'b0;
  end
  clk_steps(spacing / 4);
  strobes_done = 1'b1;
endtask

task automatic test_idle();
  bit loaded;
  int idle_strobe_count;
  logic [31:0] expected[logic [11:0]];
  logic [31:0] data;

  load_case("full_load", loaded);
  if (!loaded)
    return;
  reset_engine();
  clear_link_records();
  nco_ready_percent = 50;
  state_ready_percent = 50;
  dump_ready_forbidden = 1'b1;

  // Full-load configuration without track_enable
  foreach (reg_epochs[index]) begin
    if (reg_epochs[index] >= 0 || reg_addresses[index] == ADDR_CONTROL)
      continue;
    reg_wr(reg_addresses[index], reg_values[index]);
    if (plain_register_mask(reg_addresses[index]) != 0)
      expected[reg_addresses[index]] = reg_values[index] & plain_register_mask(reg_addresses[index]);
  end
  foreach (expected[address])
    reg_expect(address, expected[address], '1, "configuration read back while idle");

  idle_strobe_count = 4;
  strobes_issued = 0;
  strobes_done = 1'b0;
  case_abort = 1'b0;
  fork
    idle_strobes(idle_strobe_count, case_meta["spacing"]);
    idle_dump_source(idle_strobe_count);
  join_none

  while (!strobes_done) begin
    reg_rd(ADDR_STATUS, data);
    if (data[STATUS_TRACKING] || data[STATUS_BUSY] || data[STATUS_OVERRUN] || data[STATUS_MBIST_BUSY])
      fail($sformatf("STATUS %h while idle", data));
    reg_expect(ADDR_EPOCH_COUNT, 32'd0, '1, "EPOCH_COUNT while idle");
    reg_expect(ADDR_OVERRUN_COUNT, 32'd0, '1, "OVERRUN_COUNT while idle");
    host_steps(400);
  end
  foreach (expected[address])
    reg_expect(address, expected[address], '1, "configuration after idle epochs");
  if (strobe_cycles.size() != idle_strobe_count)
    fail($sformatf("%0d strobes seen, %0d driven", strobe_cycles.size(), idle_strobe_count));
  print_epoch_window();
endtask

// Register map
task automatic test_regmap();
  logic [11:0] plain[$];
  logic [11:0] unmapped[$];
  logic [11:0] read_only[$];
  logic [31:0] shadow[logic [11:0]];
  logic [31:0] low;
  logic [31:0] high;
  logic [31:0] previous;
  int words[$];

  reset_engine();
  clear_link_records();
  dump_ready_forbidden = 1'b1;
  plain_register_list(plain);
  unmapped_list(unmapped);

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
    reg_expect(plain[index], plain_register_reset(plain[index]), '1, "reset value");
  foreach (unmapped[index])
    reg_expect(unmapped[index], 32'd0, '1, "unmapped read");

  // Every plain register written, then all read back, twice
  for (int pass = 0; pass < 2; pass++) begin
    foreach (plain[index]) begin
      previous = pass == 0 ? plain_register_reset(plain[index]) : shadow[plain[index]];
      shadow[plain[index]] = pattern(plain[index], pass);
      if (pass == 1)
        shadow[plain[index]] = ~shadow[plain[index]];
      reg_wr_expect_before(plain[index], shadow[plain[index]], previous, "plain register");
      if (plain[index] != ADDR_WINDOW_DATA_LO && plain[index] != ADDR_WINDOW_DATA_HI)
        shadow[plain[index]] &= plain_register_mask(plain[index]);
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

// Memory BIST
localparam longint MBIST_TIMEOUT = 400000;

task automatic wait_mbist(input longint start, output longint duration, output logic [31:0] status);
  do
    reg_rd(ADDR_MBIST_STATUS, status);
  while (status[0] && cycle - start < MBIST_TIMEOUT);
  duration = cycle - start;
  if (status[0])
    fail($sformatf("MBIST still busy after %0d cycles", duration));
endtask

// A stuck bit that +cov_fault=LANE:WORD:BIT:VALUE puts into one covariance bank. March C- sees it
// on port A first, so that macro alone fails, at that word and with the port B bit clear.
int mbist_fault_macro = -1;
int mbist_fault_word = 0;

task automatic read_mbist_fault();
  string text;
  int lane;
  int word;
  int position;
  int value;
  mbist_fault_macro = -1;
  if (!$value$plusargs("cov_fault=%s", text))
    return;
  if ($sscanf(text, "%d:%d:%d:%d", lane, word, position, value) != 4 || lane < 0 || lane >= LANES) begin
    fail($sformatf("+cov_fault=%s: expected LANE:WORD:BIT:VALUE", text));
    return;
  end
  mbist_fault_macro = MACRO_COV0 + lane;
  mbist_fault_word = word;
  note($sformatf("stuck bit in macro %0d, word %0d", mbist_fault_macro, word));
endtask

task automatic check_mbist_result(input string what);
  logic [31:0] status;
  logic [31:0] fail_word;
  logic [10:0] fail_mask;
  bit faulty;
  faulty = mbist_fault_macro >= 0;
  fail_mask = faulty ? 11'd1 << mbist_fault_macro : 11'd0;
  reg_rd(ADDR_MBIST_STATUS, status);
  if (status[2:0] !== {faulty, 2'b10} || status[26:16] !== fail_mask)
    fail($sformatf("%s: MBIST_STATUS %h, expected done with fail mask %h", what, status, fail_mask));
  for (int macro = 0; macro < NUM_MACROS; macro++) begin
    fail_word = macro == mbist_fault_macro ? {22'd0, 1'b0, 1'b1, 8'(mbist_fault_word)} : 32'd0;
    reg_expect(ADDR_MBIST_FAIL + 12'(4 * macro), fail_word, 32'h3FF, $sformatf("%s: MBIST_FAIL[%0d]", what, macro));
  end
  reg_expect_bit(ADDR_STATUS, STATUS_MBIST_DONE, 1'b1, $sformatf("%s: STATUS.mbist_done", what));
  reg_expect_bit(ADDR_STATUS, STATUS_MBIST_FAIL, faulty, $sformatf("%s: STATUS.mbist_fail", what));
  reg_expect_bit(ADDR_STATUS, STATUS_MBIST_BUSY, 1'b0, $sformatf("%s: STATUS.mbist_busy", what));
endtask

task automatic mbist_strobes(input int count);
  clk_step();
  for (int k = 0; k < count; k++) begin
    clk_steps(300);
    epoch_strobe = 1'b1;
    clk_step();
    epoch_strobe = 1'b0;
  end
  strobes_done = 1'b1;
endtask

task automatic test_mbist();
  longint start;
  longint first_duration;
  longint second_duration;
  logic [31:0] status;
  logic [31:0] data;

  read_mbist_fault();
  reset_engine();
  clear_link_records();
  nco_ready_percent = 60;
  state_ready_percent = 60;

  // Refused while tracking
  reg_wr(ADDR_CONTROL, 32'd1);
  reg_wr(ADDR_MBIST_CONTROL, 32'd1);
  host_steps(300);
  reg_expect(ADDR_MBIST_STATUS, 32'd0, '1, "MBIST start while tracking");
  reg_wr(ADDR_CONTROL, 32'd0);

  // Started while stopped; strobes, dumps, window and tracking refused while it runs
  reg_wr(ADDR_WINDOW_DATA_LO, 32'h7777_1111);
  dump_ready_forbidden = 1'b1;
  start = cycle;
  reg_wr(ADDR_MBIST_CONTROL, 32'd1);
  reg_rd(ADDR_MBIST_STATUS, status);
  if (status[0] !== 1'b1)
    fail($sformatf("MBIST_STATUS %h right after the start", status));
  reg_expect_bit(ADDR_STATUS, STATUS_MBIST_BUSY, 1'b1, "STATUS.mbist_busy");

  strobes_done = 1'b0;
  case_abort = 1'b0;
  fork
    mbist_strobes(3);
  join_none
  dump_valid = 1'b1;
  dump_data = {1'b0, 2'd1, 5'd3, 96'h0123_4567_89AB_CDEF_0011_2233};

  window_command(MACRO_PRED, 9, 2);
  reg_expect(ADDR_WINDOW_DATA_LO, 32'h7777_1111, '1, "window read refused during MBIST");
  reg_expect_bit(ADDR_STATUS, STATUS_WINDOW_ERROR, 1'b1, "window error during MBIST");
  reg_wr(ADDR_CONTROL, 32'd1);
  reg_expect(ADDR_CONTROL, 32'd0, 32'd1, "track_enable ignored during MBIST");
  reg_expect_bit(ADDR_STATUS, STATUS_TRACKING, 1'b0, "no tracking during MBIST");
  while (!strobes_done)
    host_step();
  reg_rd(ADDR_MBIST_STATUS, status);
  if (status[0] !== 1'b1)
    fail($sformatf("MBIST finished before its checks were made (MBIST_STATUS %h)", status));

  wait_mbist(start, first_duration, status);
  dump_valid = 1'b0;
  note($sformatf("MBIST took %0d cycles", first_duration));
  check_mbist_result("first run");
  reg_expect_bit(ADDR_STATUS, STATUS_WINDOW_ERROR, 1'b1, "window error is sticky");
  clear_window_error();
  reg_expect(ADDR_EPOCH_COUNT, 32'd0, '1, "strobes ignored during MBIST");
  reg_expect(ADDR_OVERRUN_COUNT, 32'd0, '1, "no overrun from strobes during MBIST");
  if (strobe_cycles.size() != 3)
    fail($sformatf("%0d strobes seen during MBIST, 3 driven", strobe_cycles.size()));
  dump_ready_forbidden = 1'b0;

  // A second start while running is ignored, so the run does not restart
  start = cycle;
  reg_wr(ADDR_MBIST_CONTROL, 32'd1);
  while (cycle - start < first_duration / 2)
    host_step();
  reg_wr(ADDR_MBIST_CONTROL, 32'd1);
  wait_mbist(start, second_duration, status);
  note($sformatf("MBIST with a second start took %0d cycles", second_duration));
  if (second_duration > first_duration + first_duration / 5)
    fail($sformatf("MBIST restarted by a start while running: %0d cycles against %0d",
                   second_duration, first_duration));
  check_mbist_result("second run");

  // Tracking works again: one epoch with no channel gives one frame of zero states
  reg_wr(ADDR_CONTROL, 32'd1);
  state_expected.push_back({32'd0, 16'd1, 16'd0});
  state_expected_mask.push_back({32'd0, 32'hFFFF_FFFF});
  for (int beat = 1; beat < 8; beat++) begin
    state_expected.push_back('0);
    state_expected_mask.push_back('1);
  end
  clk_step();
  epoch_strobe = 1'b1;
  clk_step();
  epoch_strobe = 1'b0;
  start = cycle;
  while (state_expected.size() > 0 && cycle - start < 100000)
    clk_step();
  if (state_expected.size() > 0)
    fail($sformatf("%0d state beats missing after MBIST", state_expected.size()));
  clk_steps(2000);
  reg_rd(ADDR_STATUS, data);
  if (data[STATUS_TRACKING] !== 1'b1 || data[STATUS_BUSY] !== 1'b0)
    fail($sformatf("STATUS %h after the epoch that follows MBIST", data));
endtask

// Core reset alone in mid-traffic
task automatic test_core_reset();
  bit started;
  bit acked;
  int first_frame_words;
  longint deadline;
  longint release_host_cycle;
  logic [31:0] data;
  int waited;

  start_case("partial_load", 70, 1'b1, started);
  if (!started)
    return;

  first_frame_words = 0;
  foreach (case_nco[index])
    if (first_frame_words == 0 && case_nco[index][71])
      first_frame_words = index + 1;
  deadline = first_strobe_cycle + 3 * case_meta["spacing"];
  while (!(nco_frames_ended >= 1 && nco_taken >= first_frame_words + 3) && cycle < deadline)
    clk_step();
  if (cycle >= deadline)
    fail("the second epoch's NCO words never started");
  note($sformatf("core reset after %0d NCO words and %0d dumps, dump_valid %0b", nco_taken, dump_taken, dump_valid));

  // A write is held by the host across the reset
  claim_port();
  host_step();
  reg_write = 1'b1;
  reg_addr = ADDR_BASELINE + 12'd16;
  reg_wdata = 32'h1234_5678;
  reg_req = 1'b1;
  host_step();
  clk_step();
  rst_n = 1'b0;
  nco_expected.delete();
  state_expected.delete();
  state_expected_mask.delete();
  case_abort = 1'b1;

  // A dump stays offered through the reset and after it, when tracking is off
  clk_steps(2);
  dump_ready_forbidden = 1'b1;
  dump_valid = 1'b1;
  dump_data = dump_words[0];
  for (int i = 0; i < 40; i++) begin
    clk_step();
    if (reg_ack === 1'b1)
      fail("register access acknowledged while the core is in reset");
  end
  rst_n = 1'b1;
  release_host_cycle = host_cycle;
  waited = 0;
  while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
    host_step();
    waited++;
  end
  if (reg_ack !== 1'b1)
    fail("the held request was never acknowledged after the core reset");
  reg_req = 1'b0;
  waited = 0;
  while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
    host_step();
    waited++;
  end
  release_port();
  abandon_case();

  reg_expect(ADDR_BASELINE + 12'd16, 32'h1234_5678, '1, "held write performed after the core reset");
  reg_expect(ADDR_CONTROL, 32'd0, '1, "core reset stops tracking");
  reg_expect(ADDR_STATUS, 32'd0, 32'h0000_00F7, "STATUS after core reset");
  reg_expect(ADDR_EPOCH_COUNT, 32'd0, '1, "EPOCH_COUNT after core reset");
  reg_expect(ADDR_EPOCH_SECONDS, EPOCH_SECONDS_RESET, '1, "configuration cleared by core reset");
  for (int index = 0; index < NUM_BASELINES; index++)
    if (index != 4)
      reg_expect(ADDR_BASELINE + 12'(4 * index), 32'd0, '1, "baseline cleared by core reset");

  // Accesses in the first host cycle after a core reset ends
  claim_port();
  clk_step();
  rst_n = 1'b0;
  clk_steps(6);
  rst_n = 1'b1;
  host_step();
  reg_access_now(1'b1, ADDR_BASELINE + 12'd20, 32'h0BEE_F005, data, acked);
  release_port();
  reg_expect(ADDR_BASELINE + 12'd20, 32'h0BEE_F005, '1, "write in the first cycle after core reset");

  claim_port();
  clk_step();
  rst_n = 1'b0;
  clk_steps(6);
  rst_n = 1'b1;
  host_step();
  reg_access_now(1'b0, ADDR_ID, 32'd0, data, acked);
  release_port();
  if (data !== ID_VALUE)
    fail($sformatf("read in the first cycle after core reset gave %h", data));

  // The engine then runs a whole case again after a core reset alone
  clk_step();
  rst_n = 1'b0;
  clk_steps(6);
  rst_n = 1'b1;
  clk_steps(12);
  strobe_limit = 3;
  run_case("partial_load", 70, 1'b0);
  strobe_limit = 0;

  test_mode_core_resets();
endtask

// With test_mode high the reset pins act without their synchronizers. A core reset
// lands at each clk cycle of a write's round trip; an acknowledge seen before the
// reset means the write was done and then cleared, otherwise it must wait for the
// reset to end and then land.
task automatic test_mode_core_resets();
  bit ack_before;
  bit ack_in_reset;
  int waited;
  logic [31:0] value;
  logic [31:0] expected;

  test_mode = 1'b1;
  clk_steps(4);
  for (int delay = 0; delay < 24; delay++) begin
    value = 32'hC0DE_0000 | delay;
    claim_port();
    host_step();
    reg_write = 1'b1;
    reg_addr = ADDR_BASELINE + 12'd8;
    reg_wdata = value;
    reg_req = 1'b1;
    clk_steps(delay);
    ack_before = reg_ack === 1'b1;
    rst_n = 1'b0;
    ack_in_reset = 1'b0;
    for (int i = 0; i < 16; i++) begin
      clk_step();
      ack_in_reset |= reg_ack === 1'b1 && !ack_before;
    end
    if (ack_in_reset)
      fail($sformatf("test mode: acknowledge during a core reset %0d cycles into a write", delay));
    rst_n = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      host_step();
      waited++;
    end
    if (reg_ack !== 1'b1)
      fail($sformatf("test mode: no acknowledge after a core reset %0d cycles into a write", delay));
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      host_step();
      waited++;
    end
    release_port();
    expected = ack_before ? 32'd0 : value;
    reg_expect(ADDR_BASELINE + 12'd8, expected, '1,
               $sformatf("test mode: write with a core reset %0d cycles in", delay));
  end
  test_mode = 1'b0;
  clk_steps(4);
endtask

// Host reset alone in mid-transfer
task automatic test_host_reset();
  bit started;
  bit complete;
  bit acked;
  bit ack_seen;
  int kept_old;
  int took_new;
  logic [31:0] old_value;
  logic [31:0] new_value;
  logic [31:0] data;

  start_case("partial_load", 70, 1'b1, started);
  if (!started)
    return;
  while (strobes_issued < 1 && !strobes_done)
    clk_step();

  reg_wr(ADDR_WINDOW_SELECT, 32'h0000_2A03);
  reg_wr(ADDR_WINDOW_DATA_HI, 32'h5A5A_0001);
  kept_old = 0;
  took_new = 0;
  for (int delay = 0; delay < 12; delay++) begin
    old_value = 32'hA000_0000 | delay;
    new_value = 32'hB000_0000 | delay;
    reg_wr(ADDR_WINDOW_DATA_LO, old_value);

    claim_port();
    host_step();
    reg_write = 1'b1;
    reg_addr = ADDR_WINDOW_DATA_LO;
    reg_wdata = new_value;
    reg_req = 1'b1;
    ack_seen = 1'b0;
    repeat (delay) begin
      host_step();
      ack_seen |= reg_ack === 1'b1;
    end
    host_rst_n = 1'b0;
    reg_req = 1'b0;
    host_steps(3);
    host_rst_n = 1'b1;
    reg_access_now(1'b0, ADDR_WINDOW_DATA_LO, 32'd0, data, acked);
    release_port();

    if (data === new_value)
      took_new++;
    else if (data === old_value && !ack_seen)
      kept_old++;
    else
      fail($sformatf("host reset %0d cycles into a write: read %h, expected %h%s", delay, data, new_value,
                     ack_seen ? "" : $sformatf(" or %h", old_value)));
    reg_expect(ADDR_WINDOW_SELECT, 32'h0000_2A03, '1, "WINDOW_SELECT after host reset");
    reg_expect(ADDR_WINDOW_DATA_HI, 32'h5A5A_0001, '1, "WINDOW_DATA_HI after host reset");
    clk_steps(1500);
  end
  note($sformatf("host reset outcomes: %0d writes performed, %0d cancelled", took_new, kept_old));

  wait_case_end(complete);
  check_case_status();
endtask

// Every dump offered from the cycle after its strobe, so the link back-pressures
task automatic test_dump_burst();
  dump_burst = 1'b1;
  strobe_limit = 3;
  run_case("partial_load", 50, 1'b1);
  dump_burst = 1'b0;
  strobe_limit = 0;
endtask
