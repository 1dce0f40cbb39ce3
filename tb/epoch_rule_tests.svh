// Runs of the epoch rules: when a dump, a channel write, a hold or a configuration write takes
// effect, and the replica phase against a correlator model

function automatic bit epoch_rule_test_known(input string name);
  case (name)
    "epoch_rules", "epoch_rules_dump_edge", "epoch_rules_dump_queued", "epoch_rules_channel_write_queued",
    "epoch_rules_enable_phase", "epoch_rules_enable_sum", "epoch_rules_late_words_phase",
    "epoch_rules_late_words_hold", "epoch_rules_long_overrun", "epoch_rules_config_capture",
    "epoch_rules_late_words_gates", "epoch_rules_enable_strobe", "epoch_rules_mbist_rows":
      return 1'b1;
    default:
      return 1'b0;
  endcase
endfunction

function automatic real epoch_rule_watchdog_ms(input string name);
  return name == "epoch_rules" ? 12.0 : 4.0;
endfunction

// Link receivers
// The NCO and state receivers of the frozen bench compare every word with an expected queue.
// These runs check the words through the correlator model and the state headers instead, so
// each word on offer is copied into the expected queue before the monitor samples it.
bit rule_links = 1'b0;
logic [63:0] rule_beats[$];
int rule_words = 0;
int rule_frames = 0;

always @(posedge clk) begin
  #(DRIVE_DELAY_NS);
  if (rule_links && rst_n) begin
    if (nco_valid === 1'b1 && nco_expected.size() == 0)
      nco_expected.push_back(nco_data);
    if (state_valid === 1'b1 && state_expected.size() == 0) begin
      state_expected.push_back(state_data);
      state_expected_mask.push_back('0);
    end
  end
end

// Correlator model
// Each antenna and channel runs its code and carrier NCO at its rate. A frame's words apply
// from the first strobe after the word marked last, and a channel without words keeps its
// rates. Phases are kept at the last strobe, index 0 code and 1 carrier.
logic [31:0] replica_phase[32][4][2];
logic [31:0] replica_rate[32][4][2];
logic [31:0] staged_rate[32][4][2];
logic [31:0] waiting_rate[32][4][2];
bit replica_staged[32][4];
bit replica_waiting[32][4];
bit replica_framed[32][4];
longint last_word_cycle = -1;
bit correlator_used = 1'b0;

function automatic void correlator_load(input int channel, input logic [31:0] rate, input logic [31:0] phase);
  // Loaded as the phase at the second strobe, with the rate run before it
  correlator_used = 1'b1;
  for (int a = 0; a < 4; a++)
    for (int k = 0; k < 2; k++) begin
      replica_rate[channel][a][k] = rate;
      replica_phase[channel][a][k] = phase - 2 * rate;
    end
endfunction

function automatic void correlator_clear();
  correlator_used = 1'b0;
  for (int c = 0; c < 32; c++)
    for (int a = 0; a < 4; a++) begin
      replica_staged[c][a] = 1'b0;
      replica_waiting[c][a] = 1'b0;
      replica_framed[c][a] = 1'b0;
      for (int k = 0; k < 2; k++) begin
        replica_phase[c][a][k] = '0;
        replica_rate[c][a][k] = '0;
      end
    end
endfunction

function automatic void correlator_strobe();
  if (!correlator_used)
    return;
  for (int c = 0; c < 32; c++)
    for (int a = 0; a < 4; a++) begin
      for (int k = 0; k < 2; k++)
        replica_phase[c][a][k] += replica_rate[c][a][k];
      if (replica_waiting[c][a]) begin
        replica_rate[c][a] = waiting_rate[c][a];
        replica_waiting[c][a] = 1'b0;
      end
    end
endfunction

function automatic void correlator_word(input logic [71:0] word);
  int c;
  int a;
  c = word[68:64];
  a = word[70:69];
  staged_rate[c][a][0] = word[63:32];
  staged_rate[c][a][1] = word[31:0];
  replica_staged[c][a] = 1'b1;
  if (word[71]) begin
    for (int channel = 0; channel < 32; channel++)
      for (int antenna = 0; antenna < 4; antenna++) begin
        replica_framed[channel][antenna] = replica_staged[channel][antenna];
        if (replica_staged[channel][antenna]) begin
          waiting_rate[channel][antenna] = staged_rate[channel][antenna];
          replica_waiting[channel][antenna] = 1'b1;
          replica_staged[channel][antenna] = 1'b0;
        end
      end
    rule_frames++;
    last_word_cycle = cycle + 1;
  end
endfunction

// Phase at the strobe after the one where the last frame applies, which the NCO RAM holds
// once that frame is sent
function automatic logic [31:0] correlator_next_phase(input int c, input int a, input int k);
  logic [31:0] phase;
  phase = replica_phase[c][a][k] + replica_rate[c][a][k];
  return phase + (replica_waiting[c][a] ? waiting_rate[c][a][k] : replica_rate[c][a][k]);
endfunction

// A strobe and a word at the same edge are taken in that order
always @(negedge clk) begin
  if (rule_links && rst_n) begin
    if (epoch_strobe) begin
      correlator_strobe();
      if (last_word_cycle == cycle + 1)
        fail("a frame's last word was taken at a strobe's edge, which the correlator model cannot place");
    end
    if (nco_valid === 1'b1 && nco_ready) begin
      rule_words++;
      correlator_word(nco_data);
    end
    if (state_valid === 1'b1 && state_ready) begin
      if (rule_beats.size() % 8 == 0)
        note($sformatf("%s: header %h", rule_case, state_data));
      rule_beats.push_back(state_data);
    end
  end
end

// Geometry of the runs
// Line of sight (0.6, 0, 0.8), a range, rate and acceleration for each channel, and satellite
// c + 1, or c + 33 where the second page reassigns the channel.
localparam logic [31:0] RULE_LOS_X = 32'h2666_6666;
localparam logic [31:0] RULE_LOS_Z = 32'h3333_3333;

function automatic logic [31:0] rule_range(input int c);
  return 32'h2000_0000 + 32'h0101_0101 * c;
endfunction

function automatic logic [31:0] rule_range_rate(input int c);
  return 32'h0003_0000 + 32'h0001_2345 * c;
endfunction

function automatic logic [31:0] rule_acceleration(input int c);
  return 32'h3000_0000 + 32'h0100_0000 * c;
endfunction

function automatic logic [63:0] rule_geometry(input int c, input int k, input bit moved);
  case (k)
    0: return {32'd0, RULE_LOS_X};
    1: return {rule_range_rate(c), RULE_LOS_Z};
    2: return {rule_acceleration(c), rule_range(c)};
    default: return {24'd0, moved ? 8'(c + 33) : 8'(c + 1), 32'd0};
  endcase
endfunction

// Window writes that leave the data registers alone when they already hold the word
logic [31:0] window_low_held;
logic [31:0] window_high_held;
bit window_held = 1'b0;

task automatic window_put(input int macro, input int word, input logic [31:0] low, input logic [31:0] high);
  if (!window_held || low !== window_low_held)
    reg_wr(ADDR_WINDOW_DATA_LO, low);
  if (!window_held || high !== window_high_held)
    reg_wr(ADDR_WINDOW_DATA_HI, high);
  window_low_held = low;
  window_high_held = high;
  window_held = 1'b1;
  window_command(macro, word, 1);
endtask

// Set-up
// Both resets, a zero covariance so that updates count but leave the state alone, the first
// page and the NCO words of the given channels, and their CHANNEL registers.
string rule_case = "";

task automatic rule_begin(input string name);
  rule_case = name;
  note($sformatf("case %s", name));
  reset_engine();
  clear_link_records();
  window_held = 1'b0;
  nco_ready_percent = 100;
  state_ready_percent = 100;
  ready_hold = 1'b0;
  dump_ready_forbidden = 1'b0;
  rule_beats.delete();
  rule_words = 0;
  rule_frames = 0;
  last_word_cycle = -1;
  correlator_clear();
  rule_links = 1'b1;
endtask

task automatic rule_zero_covariance();
  for (int word = 0; word < 53; word++)
    window_put(MACRO_COV0, word, '0, '0);
  for (int word = 0; word < 52; word++)
    window_put(MACRO_COV0 + 1, word, '0, '0);
endtask

task automatic rule_load_channels(input logic [31:0] channels, input int length);
  logic [63:0] word;
  for (int c = 0; c < 32; c++) begin
    if (!channels[c])
      continue;
    for (int k = 0; k < 4; k++) begin
      word = rule_geometry(c, k, 1'b0);
      window_put(MACRO_GEOM, 4 * c + k, word[31:0], word[63:32]);
    end
    for (int a = 0; a < 4; a++)
      window_put(MACRO_NCO, 2 * (4 * c + a), rule_range_rate(c), rule_range_rate(c));
    for (int a = 0; a < 4; a++)
      window_put(MACRO_NCO, 2 * (4 * c + a) + 1, rule_range(c), rule_range(c));
    correlator_load(c, rule_range_rate(c), rule_range(c));
    reg_wr(ADDR_CHANNEL + 12'(4 * c), 32'h100 | 32'(length));
  end
endtask

// Second page through the geometry port, marked ready
task automatic rule_second_page(input logic [31:0] channels, input logic [31:0] moved);
  logic [63:0] word;
  for (int c = 0; c < 32; c++) begin
    if (!channels[c])
      continue;
    for (int k = 0; k < 4; k++) begin
      word = rule_geometry(c, k, moved[c]);
      reg_wr(ADDR_GEOMETRY + 12'(8 * (4 * c + k)), word[31:0]);
      reg_wr(ADDR_GEOMETRY + 12'(8 * (4 * c + k) + 4), word[63:32]);
    end
  end
  reg_wr(ADDR_PAGE_CONTROL, 32'd1);
endtask

// Epoch traffic
longint rule_strobe_cycle = 0;

// Starts from a clk drive point, since a register access ends on a host_clk edge
task automatic rule_strobe();
  clk_step();
  epoch_strobe = 1'b1;
  rule_strobe_cycle = cycle + 1;
  clk_step();
  epoch_strobe = 1'b0;
endtask

// Waits for the given number of state frames and NCO frames, then for the work to end. The
// predictor can still run after the last beat of a work without channels.
task automatic rule_wait_works(input int works, input int frames);
  longint start;
  logic [31:0] status;
  start = cycle;
  while ((rule_beats.size() < 8 * works || rule_frames < frames) && cycle - start < 150000)
    clk_step();
  if (rule_beats.size() < 8 * works || rule_frames < frames)
    fail($sformatf("%s: %0d state beats and %0d NCO frames, expected %0d and %0d",
                   rule_case, rule_beats.size(), rule_frames, 8 * works, frames));
  do
    reg_rd(ADDR_STATUS, status);
  while (status[STATUS_BUSY] !== 1'b0 && cycle - start < 150000);
  if (status[STATUS_BUSY] !== 1'b0)
    fail($sformatf("%s: work %0d still busy", rule_case, works));
endtask

function automatic logic [103:0] rule_dump(input int c, input int a, input int salt);
  return {1'b0, 2'(a), 5'(c), 16'(3000 + salt), 16'sd40, 16'(4000 + salt), 16'sd500, 16'sd1000, -16'sd60};
endfunction

// Each send starts from a clk drive point, so that a valid raised on a host_clk edge is not
// taken twice
task automatic rule_send(input int c, input int a, input int salt);
  bit taken;
  clk_step();
  send_dump(rule_dump(c, a, salt), taken);
endtask

// Sends the dump and returns the edge at which it was transferred
task automatic rule_send_timed(input int c, input int a, output longint edge_cycle);
  bit taken;
  clk_step();
  dump_valid = 1'b1;
  dump_data = rule_dump(c, a, 0);
  taken = 1'b0;
  edge_cycle = -1;
  while (!taken && edge_cycle < 0) begin
    @(negedge clk);
    taken = dump_ready === 1'b1;
    if (taken)
      edge_cycle = cycle + 1;
  end
  clk_step();
  dump_valid = 1'b0;
endtask

task automatic rule_send_channels(input logic [31:0] channels, input int salt);
  for (int a = 0; a < 4; a++)
    for (int c = 0; c < 32; c++)
      if (channels[c])
        rule_send(c, a, salt);
endtask

// Header checks
function automatic logic [63:0] rule_header(input int epoch_count, input int elapsed, input bit page,
                                            input int updates);
  return {32'(epoch_count), 16'(elapsed), 5'd0, page, elapsed > 1 ? 1'b1 : 1'b0, 9'(updates)};
endfunction

task automatic rule_expect_header(input int work, input logic [63:0] expected, input string what);
  if (rule_beats.size() < 8 * work)
    fail($sformatf("%s: no state frame %0d (%s)", rule_case, work, what));
  else if (rule_beats[8 * (work - 1)] !== expected)
    fail($sformatf("%s: %s: header of work %0d is %h, expected %h", rule_case, what, work,
                   rule_beats[8 * (work - 1)], expected));
endtask

// Stored replica phases against the correlator model, read through the window once stopped.
// The first mismatch is reported with the number of words that differ.
task automatic rule_check_phases(input logic [31:0] channels, input string what);
  logic [31:0] low;
  logic [31:0] high;
  int wrong;
  string first;
  wrong = 0;
  reg_wr(ADDR_CONTROL, 32'd0);
  window_held = 1'b0;
  for (int c = 0; c < 32; c++) begin
    if (!channels[c])
      continue;
    for (int a = 0; a < 4; a++) begin
      if (!replica_framed[c][a]) begin
        fail($sformatf("%s: channel %0d antenna %0d had no word in the last frame", rule_case, c, a));
        continue;
      end
      window_command(MACRO_NCO, 2 * (4 * c + a) + 1, 2);
      reg_rd(ADDR_WINDOW_DATA_LO, low);
      reg_rd(ADDR_WINDOW_DATA_HI, high);
      if (high !== correlator_next_phase(c, a, 0) || low !== correlator_next_phase(c, a, 1)) begin
        if (wrong == 0)
          first = $sformatf("channel %0d antenna %0d replica phases code %h carrier %h, correlator at %h %h",
                            c, a, high, low, correlator_next_phase(c, a, 0), correlator_next_phase(c, a, 1));
        wrong++;
      end
    end
  end
  if (wrong > 0)
    fail($sformatf("%s: %s: %s (%0d words differ)", rule_case, what, first, wrong));
endtask

// Case epoch_rules_dump_edge: the page switch of S1 reassigns channel 1 of two, whose words are
// all taken before S2; its one dump, transferred at S3's own edge, belongs to the slewing epoch
// and must be dropped, so the work of S3 has no update
task automatic rule_dump_edge();
  rule_begin("epoch_rules_dump_edge");
  rule_zero_covariance();
  rule_load_channels(32'h3, 1);
  reg_wr(ADDR_CONTROL, 32'd1);
  rule_second_page(32'h3, 32'h2);

  rule_strobe();
  rule_wait_works(1, 1);
  clk_steps(50);
  rule_strobe();
  rule_wait_works(2, 2);
  clk_steps(50);

  // Dump and strobe at one edge
  clk_step();
  dump_valid = 1'b1;
  dump_data = rule_dump(1, 1, 0);
  epoch_strobe = 1'b1;
  rule_strobe_cycle = cycle + 1;
  @(negedge clk);
  if (dump_ready !== 1'b1)
    fail($sformatf("%s: dump_ready low at the strobe's edge, the dump was not transferred there", rule_case));
  clk_step();
  epoch_strobe = 1'b0;
  dump_valid = 1'b0;
  rule_wait_works(3, 3);

  rule_expect_header(1, rule_header(1, 1, 1'b0, 0), "work of S1");
  rule_expect_header(2, rule_header(2, 1, 1'b1, 0), "work of S2");
  rule_expect_header(3, rule_header(3, 1, 1'b1, 0), "work of S3, after a held dump at its edge");
endtask

// Case epoch_rules_dump_queued: four channels, channel 2 reassigned as in dump_edge. Its dump is
// transferred 1,000 cycles before S3 and waits in the queue behind a second dump of antenna 3
// channel 3, whose first sum waits for the discriminator until after S3; it must still be dropped.
task automatic rule_dump_queued();
  longint transfer;
  rule_begin("epoch_rules_dump_queued");
  rule_zero_covariance();
  rule_load_channels(32'hF, 1);
  reg_wr(ADDR_CONTROL, 32'd1);
  rule_second_page(32'hF, 32'h4);

  rule_strobe();
  rule_wait_works(1, 1);
  clk_steps(50);
  rule_strobe();
  rule_wait_works(2, 2);
  clk_steps(50);

  // 12 sums, antenna 3 channel 3 served last, then its second dump blocks the queue
  rule_send_channels(32'hB, 0);
  rule_send(3, 3, 1);
  rule_send_timed(2, 0, transfer);
  while (cycle < transfer + 1000)
    clk_step();
  @(negedge clk);
  if (dump_ready !== 1'b0)
    fail($sformatf("%s: the queue is not backed up at S3, so the case does not hold the dump", rule_case));
  clk_step();
  rule_strobe();
  rule_wait_works(3, 3);

  rule_expect_header(2, rule_header(2, 1, 1'b1, 0), "work of S2");
  rule_expect_header(3, rule_header(3, 1, 1'b1, 24), "work of S3, after a held dump that waited past S3");
endtask

// Case epoch_rules_channel_write_queued: a dump that waits in the queue behind a blocked head is
// handled with the enable and the length of its transfer. Channel 6 is disabled 50 cycles after
// its dump was transferred, and channel 5's length changes from 2 to 3 after the dump that
// completes its sum of 2; both dumps still close a sum.
task automatic rule_write_while_queued(input int c, input int salt);
  longint transfer;
  rule_send_channels(32'h1, salt);
  rule_send(0, 3, salt + 1);
  rule_send_timed(c, 1, transfer);
  while (cycle < transfer + 50)
    clk_step();
  if (c == 6)
    reg_wr(ADDR_CHANNEL + 12'd24, 32'h001);
  else
    reg_wr(ADDR_CHANNEL + 12'd20, 32'h103);
  @(negedge clk);
  if (dump_ready !== 1'b0)
    fail($sformatf("%s: the queue drained before the CHANNEL write", rule_case));
  clk_step();
endtask

task automatic rule_channel_write_queued();
  rule_begin("epoch_rules_channel_write_queued");
  rule_zero_covariance();
  rule_load_channels(32'h61, 1);
  reg_wr(ADDR_CHANNEL + 12'd20, 32'h102);
  reg_wr(ADDR_CONTROL, 32'd1);

  rule_strobe();
  rule_wait_works(1, 1);
  clk_steps(50);
  rule_strobe();
  rule_wait_works(2, 2);
  clk_steps(50);

  rule_write_while_queued(6, 0);
  clk_steps(100);
  rule_strobe();
  rule_wait_works(3, 3);
  clk_steps(50);

  rule_send(5, 1, 7);
  rule_write_while_queued(5, 2);
  clk_steps(100);
  rule_strobe();
  rule_wait_works(4, 4);

  rule_expect_header(3, rule_header(3, 1, 1'b0, 10), "dump of channel 6 transferred before its disable");
  rule_expect_header(4, rule_header(4, 1, 1'b0, 10), "dump of channel 5 transferred before its length change");
endtask

// Case epoch_rules_enable_phase: channel 1 of two is disabled after three works and enabled
// again three works later, both between works; the replica phases stored at the end must be
// the ones the correlator model reaches with the rates it ran
task automatic rule_enable_phase();
  int works;
  rule_begin("epoch_rules_enable_phase");
  rule_load_channels(32'h3, 1);
  reg_wr(ADDR_CONTROL, 32'd1);

  works = 0;
  for (int k = 0; k < 8; k++) begin
    if (k == 3)
      reg_wr(ADDR_CHANNEL + 12'd4, 32'h001);
    if (k == 6)
      reg_wr(ADDR_CHANNEL + 12'd4, 32'h101);
    rule_strobe();
    works++;
    rule_wait_works(works, works);
    clk_steps(50);
  end
  rule_check_phases(32'h3, "after a disable and an enable");
endtask

// Case epoch_rules_enable_sum: channel 0 of length 3 is disabled after two dumps per antenna
// and enabled two works later; the first dumps after the enable start a new sum, so it closes
// at the third of them and not the first
task automatic rule_enable_sum();
  int updates[8];
  rule_begin("epoch_rules_enable_sum");
  rule_zero_covariance();
  rule_load_channels(32'h1, 3);
  reg_wr(ADDR_CONTROL, 32'd1);

  updates = '{0, 0, 0, 0, 0, 0, 0, 8};
  rule_strobe();
  rule_wait_works(1, 1);
  for (int k = 1; k < 8; k++) begin
    if (k != 3 && k != 4)
      rule_send_channels(32'h1, k);
    clk_steps(50);
    if (k == 3)
      reg_wr(ADDR_CHANNEL, 32'h003);
    if (k == 4)
      reg_wr(ADDR_CHANNEL, 32'h103);
    rule_strobe();
    rule_wait_works(k + 1, k >= 3 ? k : k + 1);
  end
  for (int k = 1; k < 8; k++)
    rule_expect_header(k + 1, rule_header(k + 1, 1, 1'b0, updates[k]), "sum across a disable");
endtask

// Case epoch_rules_late_words_phase: nco_ready is held low from S3 until 300 cycles after S4,
// so the words of S3's work are taken after the overrun strobe S4 and apply from S5; the
// replica phases stored after two more works must match the correlator model
task automatic rule_late_words_phase();
  rule_begin("epoch_rules_late_words_phase");
  rule_load_channels(32'h3, 1);
  reg_wr(ADDR_CONTROL, 32'd1);

  for (int k = 1; k <= 2; k++) begin
    rule_strobe();
    rule_wait_works(k, k);
    clk_steps(50);
  end
  nco_ready_percent = 0;
  rule_strobe();
  clk_steps(1500);
  if (rule_frames != 2)
    fail($sformatf("%s: words of S3's work taken while nco_ready was low", rule_case));
  rule_strobe();
  clk_steps(300);
  nco_ready_percent = 100;
  rule_wait_works(3, 3);
  clk_steps(50);
  rule_strobe();
  rule_wait_works(4, 4);
  clk_steps(50);
  rule_strobe();
  rule_wait_works(5, 5);

  rule_expect_header(4, rule_header(5, 2, 1'b0, 0), "work after the overrun");
  rule_check_phases(32'h3, "words taken after an overrun strobe");
endtask

// Case epoch_rules_late_words_hold: the page switch of S1 reassigns channel 0 of two, whose
// four words go first; nco_ready is then low for 1,000 cycles with S2 at 500 cycles, so the
// word marked last is taken after S2 and the correlator slews from S3 to S4. The hold must
// drop channel 0's dumps of that epoch, so the work of S4 applies channel 1's alone.
task automatic rule_late_words_hold();
  longint stall;
  rule_begin("epoch_rules_late_words_hold");
  rule_zero_covariance();
  rule_load_channels(32'h3, 1);
  reg_wr(ADDR_CONTROL, 32'd1);
  rule_second_page(32'h3, 32'h1);

  // Four words, then the stall; the percentage is set before the bench's ready driver runs
  nco_ready_percent = 0;
  rule_strobe();
  while (rule_words < 4) begin
    @(posedge clk);
    #(DRIVE_DELAY_NS / 2.0);
    nco_ready_percent = rule_words < 4 ? 100 : 0;
  end
  nco_ready_percent = 0;
  stall = cycle;
  while (cycle < stall + 500)
    clk_step();
  rule_strobe();
  if (rule_words != 4 || rule_frames != 0)
    fail($sformatf("%s: %0d words and %0d frames taken by S2, expected 4 words and no frame",
                   rule_case, rule_words, rule_frames));
  while (cycle < stall + 1000)
    clk_step();
  nco_ready_percent = 100;
  rule_wait_works(1, 1);
  clk_steps(50);
  rule_strobe();
  rule_wait_works(2, 2);
  clk_steps(50);
  rule_send_channels(32'h3, 0);
  clk_steps(1000);
  rule_strobe();
  rule_wait_works(3, 3);

  rule_expect_header(2, rule_header(3, 2, 1'b1, 0), "work of S3");
  rule_expect_header(3, rule_header(4, 1, 1'b1, 8), "work of S4, after the slewing epoch");
endtask

// Case epoch_rules_long_overrun: from epoch count 2, state_ready is held low while 66,000
// strobes two cycles apart pass as overruns; the next work must advance E by m = 66,001 to
// 0x0001_01D3, with the status word's m field saturated at 0xFFFF
task automatic rule_long_overrun();
  rule_begin("epoch_rules_long_overrun");
  reg_wr(ADDR_CONTROL, 32'd1);
  rule_strobe();
  rule_wait_works(1, 0);
  clk_steps(50);
  state_ready_percent = 0;
  rule_strobe();
  clk_steps(50);
  for (int k = 0; k < 66000; k++) begin
    epoch_strobe = 1'b1;
    clk_step();
    epoch_strobe = 1'b0;
    clk_step();
  end
  state_ready_percent = 100;
  rule_wait_works(2, 0);
  clk_steps(100);
  rule_strobe();
  rule_wait_works(3, 0);

  rule_expect_header(2, rule_header(2, 1, 1'b0, 0), "work held by state_ready");
  rule_expect_header(3, {32'h0001_01D3, 16'hFFFF, 16'h0200}, "work after 66,000 overruns");
  reg_expect(ADDR_EPOCH_COUNT, 32'h0001_01D3, '1, "EPOCH_COUNT after 66,000 overruns");
  reg_expect(ADDR_OVERRUN_COUNT, 32'h0000_FFFF, '1, "OVERRUN_COUNT saturated");
endtask

// Case epoch_rules_config_capture: channel 0, dumps just before each strobe so that the filter
// waits for the discriminator. Writes to EPOCH_SECONDS and PROCESS_NOISE[6] raised 25 and about
// 55 cycles after S2 must leave the work of S2 as in the run without them, and change the work
// of S3.
task automatic rule_capture_pass(input bit write, output logic [63:0] beats[$]);
  logic [31:0] status;
  rule_begin(write ? "epoch_rules_config_capture, with writes" : "epoch_rules_config_capture, reference");
  rule_zero_covariance();
  rule_load_channels(32'h1, 1);
  for (int i = 6; i <= 8; i++)
    reg_wr(ADDR_PROCESS_NOISE + 12'(4 * i), 32'h0004_0000);
  reg_wr(ADDR_PROCESS_NOISE + 12'd48, 32'h0004_0000);
  reg_wr(ADDR_STATE + 12'd20, 32'h0002_0000);
  reg_wr(ADDR_STATE + 12'd36, 32'h0040_0000);
  reg_wr(ADDR_STATE + 12'd52, 32'hFFE0_0000);
  reg_wr(ADDR_CONTROL, 32'd1);

  rule_strobe();
  rule_wait_works(1, 1);
  for (int k = 2; k <= 3; k++) begin
    clk_steps(1000);
    rule_send_channels(32'h1, k);
    rule_strobe();
    if (k == 2 && write) begin
      while (cycle < rule_strobe_cycle + 22)
        clk_step();
      reg_wr(ADDR_EPOCH_SECONDS, 32'h0083_126F);
      reg_wr(ADDR_PROCESS_NOISE + 12'd24, 32'h0400_0000);
      reg_rd(ADDR_STATUS, status);
      if (status[STATUS_BUSY] !== 1'b1 || rule_beats.size() != 8)
        fail($sformatf("%s: the work of S2 was not running when the writes were performed", rule_case));
    end
    rule_wait_works(k, k);
  end
  beats = rule_beats;
endtask

task automatic rule_config_capture();
  logic [63:0] reference[$];
  logic [63:0] beats[$];
  int wrong;
  string first;
  bit changed;
  rule_capture_pass(1'b0, reference);
  rule_capture_pass(1'b1, beats);
  if (beats.size() < 24 || reference.size() < 24) begin
    fail($sformatf("%s: missing state frames", rule_case));
    return;
  end
  wrong = 0;
  for (int i = 8; i < 16; i++)
    if (beats[i] !== reference[i]) begin
      if (wrong == 0)
        first = $sformatf("beat %0d is %h with the writes, %h without them", i - 8, beats[i], reference[i]);
      wrong++;
    end
  if (wrong > 0)
    fail($sformatf("%s: work of S2: %s (%0d beats differ)", rule_case, first, wrong));
  changed = 1'b0;
  for (int i = 17; i < 24; i++)
    changed |= beats[i] !== reference[i];
  if (!changed)
    fail($sformatf("%s: the writes did not change the work of S3, so the case cannot see them", rule_case));
endtask

// Case epoch_rules_late_words_gates: as late_words_phase, with no register access from S3
// until 600 cycles after the word marked last, so that the bound clock rules see the predictor,
// lane, vector register, NCO and state output gates shut 8 cycles after that word although a
// strobe met the words. The replica phases after the next work must match the correlator model.
task automatic rule_late_words_gates();
  longint start;
  rule_begin("epoch_rules_late_words_gates");
  rule_load_channels(32'h3, 1);
  reg_wr(ADDR_CONTROL, 32'd1);

  for (int k = 1; k <= 2; k++) begin
    rule_strobe();
    rule_wait_works(k, k);
    clk_steps(50);
  end

  // Quiet port
  nco_ready_percent = 0;
  rule_strobe();
  clk_steps(1500);
  if (rule_frames != 2)
    fail($sformatf("%s: words of S3's work taken while nco_ready was low", rule_case));
  rule_strobe();
  clk_steps(300);
  nco_ready_percent = 100;
  start = cycle;
  while (rule_frames < 3 && cycle - start < 5000)
    clk_step();
  if (rule_frames < 3)
    fail($sformatf("%s: words of S3's work not taken after nco_ready rose", rule_case));
  clk_steps(600);

  rule_wait_works(3, 3);
  clk_steps(50);
  rule_strobe();
  rule_wait_works(4, 4);

  rule_expect_header(4, rule_header(5, 2, 1'b0, 0), "work after the strobe that met the words");
  rule_check_phases(32'h3, "one work after words that met a strobe");
endtask

// Case epoch_rules_enable_strobe: sessions without channels, each ending with a work of m = 2
// and a stop. The CONTROL write of the next session meets a one-cycle strobe, sampled at the
// third, fourth or fifth clk edge after the host_clk edge that raises the request towards the
// core (0 for no strobe). Tracking rises at the fourth. A strobe at or before that edge is
// ignored, so the first work of every session has E = 1 and m = 1, and the one after an overrun
// has E = 3 and m = 2. The sweep must also show strobes both ignored and starting work.
task automatic rule_enable_at(input int offset);
  fork
    reg_wr(ADDR_CONTROL, 32'd1);
    if (offset > 0) begin
      wait (reg_req === 1'b1);
      repeat (2) @(posedge host_clk);
      repeat (offset - 1) @(posedge clk);
      #(DRIVE_DELAY_NS);
      epoch_strobe = 1'b1;
      rule_strobe_cycle = cycle + 1;
      clk_step();
      epoch_strobe = 1'b0;
    end
  join
endtask

task automatic rule_enable_strobe();
  int offsets[$] = '{0, 3, 4, 5};
  logic [31:0] status;
  int works;
  bit started;
  bit seen_ignored;
  bit seen_started;
  string what;
  rule_begin("epoch_rules_enable_strobe");
  works = 0;
  seen_ignored = 1'b0;
  seen_started = 1'b0;

  foreach (offsets[i]) begin
    rule_enable_at(offsets[i]);
    clk_steps(50);
    reg_rd(ADDR_STATUS, status);
    started = status[STATUS_BUSY] === 1'b1;
    what = $sformatf("strobe at edge %0d of the enable", offsets[i]);
    if (offsets[i] > 0)
      note($sformatf("%s: %s %s", rule_case, what, started ? "started work" : "ignored"));

    // First work, an overrun, and the work of m = 2
    if (!started)
      rule_strobe();
    clk_steps(200);
    rule_strobe();
    rule_wait_works(works + 1, 0);
    clk_steps(50);
    rule_strobe();
    rule_wait_works(works + 2, 0);
    rule_expect_header(works + 1, rule_header(1, 1, 1'b0, 0), {"first work after a ", what});
    rule_expect_header(works + 2, rule_header(3, 2, 1'b0, 0), {"work after an overrun, ", what});
    works += 2;
    reg_wr(ADDR_CONTROL, 32'd0);

    // The sweep must cross the edge where tracking rises
    if (offsets[i] > 0) begin
      if (!started)
        seen_ignored = 1'b1;
      else if (!seen_ignored)
        fail($sformatf("%s: the earliest strobe started work", rule_case));
      seen_started |= started;
      if (!started && seen_started)
        fail($sformatf("%s: %s ignored after an earlier one started work", rule_case, what));
    end
  end
  if (!seen_started)
    fail($sformatf("%s: no strobe of the sweep started work", rule_case));
endtask

// Case epoch_rules_mbist_rows: from a reset or MBIST until the first prediction the attitude
// entries of every row are zero, whatever the window wrote to the words of the rotated
// baselines; after a prediction such a write changes the rows that follow (specification,
// Measurement rows). Each of three sessions writes the set-up of case partial_load, puts each
// antenna's baseline into its rotated words through the window, enables tracking and sends the
// case's first-interval dumps before the first strobe, so that the first work's updates take
// rows of antennas 1 to 3:
//   reference: from a reset;
//   after MBIST: from a reset, a work without channels (a prediction), a stop and an MBIST run;
//   after a prediction: the same without the MBIST run.
// The first work of the session after MBIST must send the reference's eight beats, and the one
// after a prediction must differ from them, which shows that the beats see the rows' attitude
// entries. The MBIST session has a prediction before the run, so the run itself must bring the
// rows back to zero attitude entries.
function automatic bit rows_setup_baseline(input int index, output logic [31:0] value);
  foreach (reg_epochs[i])
    if (reg_epochs[i] < 0 && reg_addresses[i] == ADDR_BASELINE + 12'(4 * index)) begin
      value = reg_values[i];
      return 1'b1;
    end
  return 1'b0;
endfunction

task automatic rows_session(input string name, input bit predict_first, input bit mbist_first,
                            output logic [63:0] beats[$]);
  longint start;
  longint duration;
  logic [31:0] status;
  logic [31:0] baseline;
  int works;
  int sent;
  bit taken;
  rule_begin({"epoch_rules_mbist_rows, ", name});
  works = 0;
  beats.delete();

  if (predict_first) begin
    reg_wr(ADDR_CONTROL, 32'd1);
    rule_strobe();
    rule_wait_works(1, 0);
    reg_wr(ADDR_CONTROL, 32'd0);
    works = 1;
  end
  if (mbist_first) begin
    mbist_fault_macro = -1;
    start = cycle;
    reg_wr(ADDR_MBIST_CONTROL, 32'd1);
    wait_mbist(start, duration, status);
    check_mbist_result({rule_case, ": MBIST"});
  end

  // The case's set-up without its enable, then the baselines into the rotated words
  foreach (reg_epochs[i])
    if (reg_epochs[i] < 0 && reg_addresses[i] != ADDR_CONTROL)
      reg_wr(reg_addresses[i], reg_values[i]);
  for (int a = 1; a < 4; a++)
    for (int k = 0; k < 3; k++) begin
      if (!rows_setup_baseline(3 * (a - 1) + k, baseline)) begin
        fail($sformatf("%s: the set-up of partial_load writes no BASELINE word %0d", rule_case, 3 * (a - 1) + k));
        return;
      end
      window_put(MACRO_PRED, 128 + 4 * a + k, baseline, 32'd0);
    end
  reg_wr(ADDR_CONTROL, 32'd1);

  // The first interval's dumps, all before the first strobe
  sent = 0;
  foreach (dump_words[i])
    if (dump_epochs[i] == 0) begin
      clk_step();
      send_dump(dump_words[i], taken);
      if (!taken)
        fail($sformatf("%s: dump %0d not taken before the first strobe", rule_case, i));
      sent++;
    end
  if (sent == 0) begin
    fail($sformatf("%s: partial_load has no dump in its first interval", rule_case));
    return;
  end
  rule_strobe();
  rule_wait_works(works + 1, 1);
  if (rule_beats.size() >= 8 * (works + 1))
    for (int i = 8 * works; i < 8 * (works + 1); i++)
      beats.push_back(rule_beats[i]);
endtask

task automatic rule_mbist_rows();
  logic [63:0] reference[$];
  logic [63:0] after_mbist[$];
  logic [63:0] after_prediction[$];
  bit loaded;
  int wrong;
  string first;
  int saved_limit;
  saved_limit = strobe_limit;
  strobe_limit = 0;
  load_case("partial_load", loaded);
  strobe_limit = saved_limit;
  if (!loaded) begin
    fail("epoch_rules_mbist_rows: case partial_load not loaded");
    return;
  end

  rows_session("reference", 1'b0, 1'b0, reference);
  rows_session("after MBIST", 1'b1, 1'b1, after_mbist);
  rows_session("after a prediction", 1'b1, 1'b0, after_prediction);
  rule_case = "epoch_rules_mbist_rows";
  if (reference.size() != 8 || after_mbist.size() != 8 || after_prediction.size() != 8) begin
    fail($sformatf("%s: missing state frames (%0d, %0d and %0d beats)", rule_case,
                   reference.size(), after_mbist.size(), after_prediction.size()));
    return;
  end
  if (reference[0][8:0] == 9'd0)
    fail($sformatf("%s: the reference work made no update (header %h), so the case cannot see the rows",
                   rule_case, reference[0]));
  if (reference[0] !== rule_header(1, 1, 1'b0, int'(reference[0][8:0])))
    fail($sformatf("%s: reference header %h, expected E = 1, m = 1 and page 0", rule_case, reference[0]));

  // With zero attitude entries and a prior without attitude cross terms, the updates leave the
  // attitude states as the time update left them: the model's first work of partial_load, which
  // has the same set-up and time update and no update
  if (case_state.size() < 8)
    fail($sformatf("%s: partial_load has no first frame", rule_case));
  else if (reference[1] !== case_state[1] || reference[2][31:0] !== case_state[2][31:0])
    fail($sformatf("%s: attitude states %h %h from a reset, the model's first work gives %h %h", rule_case,
                   reference[1], reference[2][31:0], case_state[1], case_state[2][31:0]));

  wrong = 0;
  for (int i = 0; i < 8; i++)
    if (after_mbist[i] !== reference[i]) begin
      if (wrong == 0)
        first = $sformatf("beat %0d is %h after MBIST, %h from a reset", i, after_mbist[i], reference[i]);
      wrong++;
    end
  if (wrong > 0)
    fail($sformatf("%s: first work after MBIST: %s (%0d beats differ)", rule_case, first, wrong));
  else
    note($sformatf("%s: the first work after MBIST sent the reference's beats (%0d updates)",
                   rule_case, reference[0][8:0]));

  wrong = 0;
  for (int i = 1; i < 8; i++)
    wrong += after_prediction[i] !== reference[i];
  if (after_prediction[0] !== reference[0])
    fail($sformatf("%s: header %h after a prediction, %h from a reset", rule_case,
                   after_prediction[0], reference[0]));
  if (wrong == 0)
    fail($sformatf("%s: the rotated words written after a prediction did not change the first work, so the case cannot see them",
                   rule_case));
  else
    note($sformatf("%s: after a prediction the rotated words changed %0d of 7 state beats", rule_case, wrong));
endtask

task automatic run_epoch_rule_test(input string name);
  case (name)
    "epoch_rules_dump_edge": rule_dump_edge();
    "epoch_rules_dump_queued": rule_dump_queued();
    "epoch_rules_channel_write_queued": rule_channel_write_queued();
    "epoch_rules_enable_phase": rule_enable_phase();
    "epoch_rules_enable_sum": rule_enable_sum();
    "epoch_rules_late_words_phase": rule_late_words_phase();
    "epoch_rules_late_words_hold": rule_late_words_hold();
    "epoch_rules_long_overrun": rule_long_overrun();
    "epoch_rules_config_capture": rule_config_capture();
    "epoch_rules_late_words_gates": rule_late_words_gates();
    "epoch_rules_enable_strobe": rule_enable_strobe();
    "epoch_rules_mbist_rows": rule_mbist_rows();
    "epoch_rules": begin
      rule_dump_edge();
      rule_dump_queued();
      rule_channel_write_queued();
      rule_enable_phase();
      rule_enable_sum();
      rule_late_words_phase();
      rule_late_words_hold();
      rule_config_capture();
      rule_long_overrun();
      rule_late_words_gates();
      rule_enable_strobe();
      rule_mbist_rows();
    end
    default: fail($sformatf("unknown test %s", name));
  endcase
  rule_links = 1'b0;
endtask
