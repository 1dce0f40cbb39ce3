// Vector cases from tests/cases

int case_meta[string];
int strobe_offsets[$];
int reg_epochs[$];
logic [11:0] reg_addresses[$];
logic [31:0] reg_values[$];
int dump_epochs[$];
int dump_offsets[$];
logic [103:0] dump_words[$];
logic [71:0] case_nco[$];
logic [63:0] case_state[$];
int case_cycles[int];

string case_name = "";
int case_strobes = 0;
longint case_origin_cycle = 0;
longint first_strobe_cycle = 0;
longint strobe_drive_cycles[$];
int strobes_issued = 0;
bit strobes_done = 1'b1;
bit dumps_done = 1'b1;
bit epoch_regs_done = 1'b1;
bit ready_hold_done = 1'b1;
bit late_dump_reported = 1'b0;

// Dumps sent as fast as the link takes them, from the cycle after their strobe
bit dump_burst = 1'b0;

// A case cut to its first strobes, with the outputs of those works alone
int strobe_limit = 0;

// File reading
function automatic int open_vector_file(input string name, input string file, input bit required);
  int fd;
  string path;
  path = {"tests/cases/", name, "/", file};
  fd = $fopen(path, "r");
  if (fd == 0 && required)
    fail($sformatf("cannot open %s", path));
  return fd;
endfunction

function automatic bit blank_line(input string line);
  for (int i = 0; i < line.len(); i++) begin
    if (line[i] == "#")
      return 1'b1;
    if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r")
      return 1'b0;
  end
  return 1'b1;
endfunction

task automatic load_case(input string name, output bit loaded);
  int fd;
  int count;
  int line_number;
  string line;
  string key;
  int value;
  int epoch;
  int offset;
  logic [11:0] address;
  logic [31:0] data;
  logic [103:0] word;
  logic [71:0] nco_word;
  logic [63:0] beat;

  case_meta.delete();
  strobe_offsets.delete();
  reg_epochs.delete();
  reg_addresses.delete();
  reg_values.delete();
  dump_epochs.delete();
  dump_offsets.delete();
  dump_words.delete();
  case_nco.delete();
  case_state.delete();
  case_cycles.delete();
  loaded = 1'b0;
  case_name = name;

  // meta.txt
  fd = open_vector_file(name, "meta.txt", 1'b1);
  if (fd == 0)
    return;
  while ($fgets(line, fd) > 0) begin
    if (blank_line(line))
      continue;
    count = $sscanf(line, "%s %d", key, value);
    if (count != 2)
      fail($sformatf("%s/meta.txt: cannot read '%s'", name, line));
    else
      case_meta[key] = value;
  end
  $fclose(fd);
  if (!case_meta.exists("epochs") || !case_meta.exists("spacing") || !case_meta.exists("first_strobe")) begin
    fail($sformatf("%s/meta.txt lacks epochs, spacing or first_strobe", name));
    return;
  end

  // regs.txt
  fd = open_vector_file(name, "regs.txt", 1'b1);
  if (fd == 0)
    return;
  line_number = 0;
  while ($fgets(line, fd) > 0) begin
    line_number++;
    if (blank_line(line))
      continue;
    count = $sscanf(line, "%d %h %h", epoch, address, data);
    if (count != 3) begin
      fail($sformatf("%s/regs.txt line %0d unreadable", name, line_number));
      continue;
    end
    reg_epochs.push_back(epoch);
    reg_addresses.push_back(address);
    reg_values.push_back(data);
  end
  $fclose(fd);

  // dumps.txt
  fd = open_vector_file(name, "dumps.txt", 1'b1);
  if (fd == 0)
    return;
  line_number = 0;
  while ($fgets(line, fd) > 0) begin
    line_number++;
    if (blank_line(line))
      continue;
    count = $sscanf(line, "%d %d %h", epoch, offset, word);
    if (count != 3) begin
      fail($sformatf("%s/dumps.txt line %0d unreadable", name, line_number));
      continue;
    end
    dump_epochs.push_back(epoch);
    dump_offsets.push_back(offset);
    dump_words.push_back(word);
  end
  $fclose(fd);

  // nco.txt and state.txt
  fd = open_vector_file(name, "nco.txt", 1'b1);
  if (fd == 0)
    return;
  while ($fgets(line, fd) > 0) begin
    if (blank_line(line))
      continue;
    if ($sscanf(line, "%h", nco_word) != 1)
      fail($sformatf("%s/nco.txt: cannot read '%s'", name, line));
    else
      case_nco.push_back(nco_word);
  end
  $fclose(fd);

  fd = open_vector_file(name, "state.txt", 1'b1);
  if (fd == 0)
    return;
  while ($fgets(line, fd) > 0) begin
    if (blank_line(line))
      continue;
    if ($sscanf(line, "%h", beat) != 1)
      fail($sformatf("%s/state.txt: cannot read '%s'", name, line));
    else
      case_state.push_back(beat);
  end
  $fclose(fd);
  if (case_state.size() % 8 != 0)
    fail($sformatf("%s/state.txt holds %0d beats, not whole frames", name, case_state.size()));

  // strobes.txt is optional
  fd = open_vector_file(name, "strobes.txt", 1'b0);
  if (fd != 0) begin
    while ($fgets(line, fd) > 0) begin
      if (blank_line(line))
        continue;
      if ($sscanf(line, "%d", value) != 1)
        fail($sformatf("%s/strobes.txt: cannot read '%s'", name, line));
      else
        strobe_offsets.push_back(value);
    end
    $fclose(fd);
  end

  // cycles.txt is optional
  fd = open_vector_file(name, "cycles.txt", 1'b0);
  if (fd != 0) begin
    while ($fgets(line, fd) > 0) begin
      if (blank_line(line))
        continue;
      if ($sscanf(line, "%d %d", epoch, value) != 2)
        fail($sformatf("%s/cycles.txt: cannot read '%s'", name, line));
      else
        case_cycles[epoch] = value;
    end
    $fclose(fd);
  end

  case_strobes = strobe_offsets.size() > 0 ? strobe_offsets.size() : case_meta["epochs"];
  if (strobe_limit > 0 && strobe_limit < case_strobes)
    cut_case(strobe_limit);
  note($sformatf("case %s: %0d strobes, %0d register writes, %0d dumps, %0d NCO words, %0d state beats",
                 name, case_strobes, reg_epochs.size(), dump_words.size(), case_nco.size(), case_state.size()));
  loaded = 1'b1;
endtask

// Keeps the first strobes of a case whose every work ends before the next strobe
function automatic void cut_case(input int strobes);
  int frames_ended;
  int kept_words;
  case_strobes = strobes;
  while (case_state.size() > 8 * strobes)
    void'(case_state.pop_back());
  frames_ended = 0;
  kept_words = 0;
  foreach (case_nco[index]) begin
    if (frames_ended < strobes)
      kept_words = index + 1;
    if (case_nco[index][71])
      frames_ended++;
  end
  while (case_nco.size() > kept_words)
    void'(case_nco.pop_back());
  for (int index = dump_epochs.size() - 1; index >= 0; index--) begin
    if (dump_epochs[index] >= strobes) begin
      dump_epochs.delete(index);
      dump_offsets.delete(index);
      dump_words.delete(index);
    end
  end
  for (int index = reg_epochs.size() - 1; index >= 0; index--) begin
    if (reg_epochs[index] >= strobes) begin
      reg_epochs.delete(index);
      reg_addresses.delete(index);
      reg_values.delete(index);
    end
  end
endfunction

// Both domains reset together, inputs idle
task automatic reset_engine();
  rst_n = 1'b0;
  host_rst_n = 1'b0;
  dump_valid = 1'b0;
  epoch_strobe = 1'b0;
  reg_req = 1'b0;
  reg_write = 1'b0;
  clk_steps(8);
  host_step();
  host_rst_n = 1'b1;
  clk_step();
  rst_n = 1'b1;
  clk_steps(12);
endtask

task automatic configure_case();
  int last_setup;
  last_setup = -1;
  foreach (reg_epochs[index]) begin
    if (reg_epochs[index] < 0) begin
      reg_wr(reg_addresses[index], reg_values[index]);
      last_setup = index;
    end
  end
  if (last_setup < 0 || reg_addresses[last_setup] != ADDR_CONTROL || !reg_values[last_setup][0])
    fail($sformatf("%s/regs.txt: the set-up does not end by enabling tracking", case_name));
endtask

// Traffic processes
task automatic drive_strobes();
  longint target;
  clk_step();
  for (int k = 0; k < case_strobes; k++) begin
    if (strobe_offsets.size() > 0)
      target = first_strobe_cycle + strobe_offsets[k];
    else
      target = first_strobe_cycle + longint'(k) * case_meta["spacing"];
    while (cycle < target && !case_abort)
      clk_step();
    if (case_abort)
      break;
    epoch_strobe = 1'b1;
    strobe_drive_cycles.push_back(cycle);
    strobes_issued++;
    clk_step();
    epoch_strobe = 1'b0;
  end
  strobes_done = 1'b1;
endtask

task automatic drive_dumps();
  bit taken;
  int epoch;
  clk_step();
  for (int i = 0; i < dump_words.size(); i++) begin
    epoch = dump_epochs[i];
    while (!case_abort && !(strobes_done && strobes_issued <= epoch)
           && (strobes_issued <= epoch
               || cycle < strobe_drive_cycles[epoch] + (dump_burst ? 1 : dump_offsets[i])))
      clk_step();
    if (case_abort)
      break;
    if (strobes_issued <= epoch) begin
      fail($sformatf("%s/dumps.txt: dump for epoch %0d after the last strobe", case_name, epoch));
      break;
    end
    send_dump(dump_words[i], taken);
    if (taken && strobes_issued > epoch + 1 && !late_dump_reported) begin
      note($sformatf("dump %0d of epoch %0d was taken after strobe %0d", i, epoch, epoch + 1));
      late_dump_reported = 1'b1;
    end
  end
  dumps_done = 1'b1;
endtask

// A stop clears the residual buffers' flags, so firmware lets the running work end first
task automatic wait_work_end();
  logic [31:0] status;
  int polls;
  polls = 0;
  do begin
    if (polls > 0)
      host_steps(100);
    reg_rd(ADDR_STATUS, status);
    polls++;
  end while (status[STATUS_BUSY] !== 1'b0 && polls < 1000 && !case_abort);
  if (status[STATUS_BUSY] !== 1'b0 && !case_abort)
    fail("epoch work still busy before a stop");
endtask

task automatic drive_epoch_regs();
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
    reg_access_now(1'b1, reg_addresses[index], reg_values[index], unused, acked);
    release_port();
    if (strobes_issued > reg_epochs[index] + 1)
      fail($sformatf("%s: register write %0d of epoch %0d finished after the next strobe",
                     case_name, index, reg_epochs[index]));
  end
  epoch_regs_done = 1'b1;
endtask

// Both readies held low from one strobe to an offset after a later one
int hold_from_strobe = -1;
int hold_to_strobe = -1;
int hold_to_offset = 0;

task automatic drive_ready_hold();
  if (hold_from_strobe >= 0) begin
    while (!case_abort && strobes_issued <= hold_from_strobe && !strobes_done)
      clk_step();
    ready_hold = !case_abort;
    note($sformatf("nco_ready and state_ready held low from strobe %0d", hold_from_strobe));
    while (!case_abort && strobes_issued <= hold_to_strobe && !strobes_done)
      clk_step();
    while (!case_abort && strobes_issued > hold_to_strobe
           && cycle < strobe_drive_cycles[hold_to_strobe] + hold_to_offset)
      clk_step();
    ready_hold = 1'b0;
    note($sformatf("ready released %0d cycles after strobe %0d", hold_to_offset, hold_to_strobe));
  end
  ready_hold_done = 1'b1;
endtask

// Case control
task automatic start_case(input string name, input int ready_percent, input bit reset_first, output bit started);
  load_case(name, started);
  if (!started)
    return;
  if (reset_first)
    reset_engine();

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
  configure_case();

  case_abort = 1'b0;
  strobe_drive_cycles.delete();
  strobes_issued = 0;
  strobes_done = 1'b0;
  dumps_done = 1'b0;
  epoch_regs_done = 1'b0;
  ready_hold_done = 1'b0;
  late_dump_reported = 1'b0;
  // The first strobe waits for a slow set-up; every later time counts from it
  clk_step();
  first_strobe_cycle = case_origin_cycle + case_meta["first_strobe"];
  if (first_strobe_cycle < cycle + 20)
    first_strobe_cycle = cycle + 20;
  fork
    drive_strobes();
    drive_dumps();
    drive_epoch_regs();
    drive_ready_hold();
  join_none
endtask

task automatic wait_case_end(output bit complete);
  longint deadline;
  longint last_strobe;
  last_strobe = strobe_offsets.size() > 0 ? strobe_offsets[strobe_offsets.size() - 1]
                                          : longint'(case_strobes - 1) * case_meta["spacing"];
  deadline = first_strobe_cycle + last_strobe + 3 * case_meta["spacing"];
  complete = 1'b0;
  while (!complete && cycle < deadline) begin
    clk_step();
    complete = strobes_done && dumps_done && epoch_regs_done && ready_hold_done
               && nco_expected.size() == 0 && state_expected.size() == 0;
  end
  if (!complete)
    fail($sformatf("%s did not complete: strobes %0d of %0d, %0d NCO words and %0d state beats missing, dumps done %0b",
                   case_name, strobes_issued, case_strobes, nco_expected.size(), state_expected.size(), dumps_done));

  // Quiet time in which no further output may appear
  clk_steps(2000);
endtask

task automatic abandon_case();
  int waited;
  case_abort = 1'b1;
  waited = 0;
  while (!(strobes_done && dumps_done && epoch_regs_done && ready_hold_done) && waited < 20000) begin
    clk_step();
    waited++;
  end
  if (!(strobes_done && dumps_done && epoch_regs_done && ready_hold_done))
    fail("case processes did not stop");
  nco_expected.delete();
  state_expected.delete();
  state_expected_mask.delete();
  ready_hold = 1'b0;
  dump_valid = 1'b0;
  epoch_strobe = 1'b0;
  case_abort = 1'b0;
endtask

// Status registers agree with what the links showed
task automatic check_case_status();
  int frames;
  int overruns;
  int last_mark;
  frames = case_state.size() / 8;
  overruns = strobes_issued - frames;
  if (case_meta.exists("stopped_strobes"))
    overruns -= case_meta["stopped_strobes"];
  note($sformatf("%s: %0d strobes, %0d frames, %0d NCO words, %0d dumps taken",
                 case_name, strobes_issued, frames, nco_taken, dump_taken));
  reg_expect(ADDR_OVERRUN_COUNT, overruns > 65535 ? 65535 : overruns, 32'h0000_FFFF, "OVERRUN_COUNT");
  reg_expect_bit(ADDR_STATUS, STATUS_TRACKING, 1'b1, "STATUS.tracking");
  reg_expect_bit(ADDR_STATUS, STATUS_BUSY, 1'b0, "STATUS.busy after the last epoch");
  reg_expect_bit(ADDR_STATUS, STATUS_OVERRUN, overruns > 0, "STATUS.overrun");
  reg_expect_bit(ADDR_STATUS, STATUS_MBIST_BUSY, 1'b0, "STATUS.mbist_busy");
  if (frames > 0)
    reg_expect(ADDR_EPOCH_COUNT, last_header[63:32], '1, "EPOCH_COUNT");

  // With no page mark near the end, the last header shows the page that stays active
  last_mark = -2;
  foreach (reg_epochs[index])
    if (reg_addresses[index] == ADDR_PAGE_CONTROL && reg_values[index][0] && reg_epochs[index] > last_mark)
      last_mark = reg_epochs[index];
  if (overruns == 0 && frames > 0 && last_mark + 2 <= frames - 1) begin
    reg_expect(ADDR_PAGE_CONTROL, {30'd0, last_header[10], 1'b0}, 32'h3, "PAGE_CONTROL after the last epoch");
    reg_expect(ADDR_STATUS, {23'd0, last_header[10], 8'd0}, 32'h180, "STATUS page bits after the last epoch");
  end
endtask

// Filter latency of the works that the case times, which must equal the model's schedule
task automatic check_work_cycles();
  foreach (case_cycles[epoch]) begin
    if (epoch >= case_strobes)
      continue;
    if (!work_cycles.exists(epoch))
      fail($sformatf("%s: no state frame timed for the work of strobe %0d", case_name, epoch));
    else if (work_cycles[epoch] != case_cycles[epoch])
      fail($sformatf("%s: the work of strobe %0d raised its first state beat after %0d cycles, the schedule gives %0d",
                     case_name, epoch, work_cycles[epoch], case_cycles[epoch]));
    else
      note($sformatf("%s: work of strobe %0d timed at %0d cycles", case_name, epoch, work_cycles[epoch]));
  end
endtask

task automatic run_case(input string name, input int ready_percent, input bit reset_first);
  bit started;
  bit complete;
  start_case(name, ready_percent, reset_first, started);
  if (!started)
    return;
  wait_case_end(complete);
  check_case_status();
  check_work_cycles();
endtask
