// Link monitors, output receivers and ready patterns

// Expected output of the running case
logic [71:0] nco_expected[$];
logic [63:0] state_expected[$];
logic [63:0] state_expected_mask[$];

int nco_taken = 0;
int state_taken = 0;
int dump_taken = 0;
int nco_frames_ended = 0;
logic [63:0] last_header = '0;

// Ready behaviour: percentage of cycles with ready high, and a hold that forces both low
int nco_ready_percent = 100;
int state_ready_percent = 100;
bit ready_hold = 1'b0;

// Set while the engine must not accept dumps (tracking stopped or MBIST running)
bit dump_ready_forbidden = 1'b0;

// Strobes as sampled by the engine, and the filter latency figures
longint strobe_cycles[$];
real strobe_times_ns[$];
longint work_end_cycle = -1;
longint filter_cycles_max = 0;
real filter_start_ns = 0.0;
real filter_end_ns = 0.0;

// Cycles from the edge that samples a strobe to the first edge that can take the
// first state beat of its work, by strobe number
int work_cycles[int];

function automatic void clear_link_records();
  nco_expected.delete();
  state_expected.delete();
  state_expected_mask.delete();
  nco_taken = 0;
  state_taken = 0;
  dump_taken = 0;
  nco_frames_ended = 0;
  strobe_cycles.delete();
  strobe_times_ns.delete();
  work_end_cycle = -1;
  work_cycles.delete();
endfunction

always @(posedge clk) begin
  #(DRIVE_DELAY_NS);
  nco_ready = !ready_hold && ($urandom_range(0, 99) < nco_ready_percent);
  state_ready = !ready_hold && ($urandom_range(0, 99) < state_ready_percent);
end

// Receivers
function automatic void take_nco_word(input logic [71:0] word);
  logic [71:0] expected;
  if (nco_expected.size() == 0) begin
    fail($sformatf("unexpected NCO word %h (after %0d words)", word, nco_taken));
  end else begin
    expected = nco_expected.pop_front();
    if (word !== expected)
      fail($sformatf("NCO word %0d: expected %h, seen %h", nco_taken, expected, word));
  end
  nco_taken++;
  if (word[71]) begin
    nco_frames_ended++;
    work_end_cycle = cycle + 1;
  end
endfunction

function automatic void record_filter_latency();
  longint start_cycle;
  real start_ns;
  start_cycle = -1;
  foreach (strobe_cycles[index]) begin
    if (start_cycle < 0 && strobe_cycles[index] > work_end_cycle) begin
      start_cycle = strobe_cycles[index];
      start_ns = strobe_times_ns[index];
    end
  end
  if (start_cycle < 0) begin
    fail("state header with no strobe to start its work");
    return;
  end
  if (cycle + 1 - start_cycle > filter_cycles_max)
    filter_cycles_max = cycle + 1 - start_cycle;
  filter_start_ns = start_ns;
  filter_end_ns = $realtime + clk_period_ns / 2.0;
endfunction

function automatic void record_work_cycles();
  int start_index;
  start_index = -1;
  foreach (strobe_cycles[index])
    if (start_index < 0 && strobe_cycles[index] > work_end_cycle)
      start_index = index;
  if (start_index >= 0 && !work_cycles.exists(start_index))
    work_cycles[start_index] = int'(cycle + 1 - strobe_cycles[start_index]);
endfunction

function automatic void take_state_beat(input logic [63:0] beat);
  logic [63:0] expected;
  logic [63:0] mask;
  int beat_index;
  beat_index = state_taken % 8;
  if (beat_index == 0) begin
    record_filter_latency();
    last_header = beat;
  end
  if (state_expected.size() == 0) begin
    fail($sformatf("unexpected state beat %h (after %0d beats)", beat, state_taken));
  end else begin
    expected = state_expected.pop_front();
    mask = state_expected_mask.pop_front();
    if ((beat & mask) !== (expected & mask))
      fail($sformatf("state beat %0d (frame %0d beat %0d): expected %h, seen %h",
                     state_taken, state_taken / 8, beat_index, expected, beat));
  end
  state_taken++;
  if (beat_index == 7 && cycle + 1 > work_end_cycle)
    work_end_cycle = cycle + 1;
endfunction

// Core-domain link monitors
bit core_reset_last = 1'b1;
bit nco_stalled = 1'b0;
bit state_stalled = 1'b0;
bit nco_idle_reported = 1'b0;
bit dump_ready_reported = 1'b0;
bit state_idle_reported = 1'b0;
logic [71:0] nco_held = '0;
logic [63:0] state_held = '0;

always @(negedge clk) begin
  bit reset_window;
  reset_window = !rst_n || core_reset_last;
  core_reset_last = !rst_n;

  if ($isunknown({dump_ready, nco_valid, state_valid}) && !reset_window)
    fail($sformatf("unknown link control: dump_ready %b nco_valid %b state_valid %b",
                   dump_ready, nco_valid, state_valid));

  // Strobes
  if (epoch_strobe && rst_n) begin
    strobe_cycles.push_back(cycle + 1);
    strobe_times_ns.push_back($realtime + clk_period_ns / 2.0);
  end

  if (reset_window) begin
    if (dump_ready === 1'b1)
      fail("dump_ready high during core reset or in the cycle after it");
    if (nco_valid === 1'b1)
      fail("nco_valid high during core reset or in the cycle after it");
    if (state_valid === 1'b1)
      fail("state_valid high during core reset or in the cycle after it");
    nco_stalled = 1'b0;
    state_stalled = 1'b0;
  end else begin
    // Dump link
    if (dump_ready === 1'b1 && dump_ready_forbidden && !dump_ready_reported) begin
      fail("dump_ready high while tracking is stopped or MBIST runs");
      dump_ready_reported = 1'b1;
    end
    if (dump_valid && dump_ready === 1'b1)
      dump_taken++;

    // NCO link
    if (nco_stalled && nco_valid !== 1'b1)
      fail($sformatf("nco_valid withdrawn before word %h was taken", nco_held));
    else if (nco_stalled && nco_data !== nco_held)
      fail($sformatf("nco_data changed from %h to %h while waiting for ready", nco_held, nco_data));
    if (nco_valid === 1'b1 && nco_expected.size() == 0 && !nco_idle_reported) begin
      fail($sformatf("nco_valid raised with no word expected (data %h)", nco_data));
      nco_idle_reported = 1'b1;
    end
    if (nco_valid === 1'b1 && nco_ready)
      take_nco_word(nco_data);
    nco_stalled = nco_valid === 1'b1 && !nco_ready;
    nco_held = nco_data;

    // State link
    if (state_stalled && state_valid !== 1'b1)
      fail($sformatf("state_valid withdrawn before beat %h was taken", state_held));
    else if (state_stalled && state_data !== state_held)
      fail($sformatf("state_data changed from %h to %h while waiting for ready", state_held, state_data));
    if (state_valid === 1'b1 && state_expected.size() == 0 && !state_idle_reported) begin
      fail($sformatf("state_valid raised with no beat expected (data %h)", state_data));
      state_idle_reported = 1'b1;
    end
    if (state_valid === 1'b1 && !state_stalled && state_taken % 8 == 0)
      record_work_cycles();
    if (state_valid === 1'b1 && state_ready)
      take_state_beat(state_data);
    state_stalled = state_valid === 1'b1 && !state_ready;
    state_held = state_data;
  end
end

// Dump source; the word is held until it is taken or the case is abandoned
bit case_abort = 1'b0;
localparam int DUMP_TIMEOUT = 200000;

task automatic send_dump(input logic [103:0] word, output bit taken);
  int waited;
  dump_valid = 1'b1;
  dump_data = word;
  taken = 1'b0;
  waited = 0;
  while (!taken && !case_abort && waited < DUMP_TIMEOUT) begin
    @(negedge clk);
    taken = dump_ready === 1'b1 && rst_n;
    waited++;
  end
  clk_step();
  dump_valid = 1'b0;
  if (!taken && !case_abort)
    fail($sformatf("dump %h not taken within %0d cycles", word, DUMP_TIMEOUT));
endtask
