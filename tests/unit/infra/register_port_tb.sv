// Register port crossing and the four register banks: register map, window and geometry commands,
// and each reset alone
`timescale 1ns/1ps
module register_port_tb;
  import attitude_pkg::*;

  // Clocks at random periods, clk always the faster
  real clk_half;
  real host_half;
  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic host_rst_pin_n = 1'b0;
  logic test_mode = 1'b0;
  string fault;
  int errors = 0;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    void'($urandom(seed));
    clk_half = 2.5 + ($urandom % 250) / 100.0;
    host_half = 2.0 * clk_half + ($urandom % 1400) / 100.0;
    $display("clk period %0.2f ns, host_clk period %0.2f ns, fault %s", 2 * clk_half, 2 * host_half, fault);
  end

  initial begin
    #0.37;
    forever #(clk_half) clk = !clk;
  end

  initial begin
    #1.91;
    forever #(host_half) host_clk = !host_clk;
  end

  // Design under test with the top's reset synchronizers
  logic core_rst_n;
  logic host_rst_n;

  reset_sync u_core_reset (.clk(clk), .rst_pin_n(rst_pin_n), .test_mode(test_mode), .rst_n(core_rst_n));
  reset_sync u_host_reset (.clk(host_clk), .rst_pin_n(host_rst_pin_n), .test_mode(test_mode), .rst_n(host_rst_n));

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic                       track_enable;
  logic                       bank_write;
  logic [6:0]                 bank_word;
  logic [31:0]                bank_wdata;
  logic [31:0]                bank_rdata;
  logic                       status_clear_overrun;
  logic                       page_mark_ready;
  logic                       state_wr_en;
  logic [3:0]                 state_wr_index;
  logic [31:0]                state_wr_data;
  logic [13:0][31:0]          state;
  logic                       tracking = 1'b0;
  logic                       busy = 1'b0;
  logic                       overrun_sticky = 1'b0;
  logic [15:0]                overrun_count = 16'h1234;
  logic [31:0]                epoch_count = 32'h0BAD_CAFE;
  logic                       page_pending = 1'b0;
  logic                       active_page = 1'b1;
  logic                       mbist_start;
  logic                       mbist_busy = 1'b0;
  logic                       mbist_done = 1'b0;
  logic                       mbist_fail = 1'b0;
  logic [NUM_MACROS-1:0]      mbist_fail_flags;
  logic [NUM_MACROS-1:0][7:0] mbist_fail_addr;
  logic [NUM_MACROS-1:0]      mbist_fail_port_b;
  logic                       win_valid;
  logic                       win_write;
  logic [3:0]                 win_macro;
  logic [7:0]                 win_addr;
  logic [63:0]                win_wdata;
  logic [63:0]                win_rdata;
  logic                       win_done;
  logic                       geo_valid;
  logic                       geo_write;
  logic [6:0]                 geo_addr;
  logic [63:0]                geo_wdata;
  logic [63:0]                geo_rdata;
  logic                       geo_done;
  logic                       window_clock_request;
  logic                       geometry_clock_request;
  logic                       state_clock_request;

  // Map clock gate with its enable flop, as the clock control builds it
  logic map_request;
  logic track_start;
  logic map_enable_q;
  logic map_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      map_enable_q <= 1'b0;
    end else begin
      map_enable_q <= map_request;
    end
  end

  clock_gate u_map_gate (
    .clk       (clk),
    .enable    (map_enable_q),
    .scan_en   (1'b0),
    .gated_clk (map_clk)
  );

  register_port dut (
    .clk                  (clk),
    .map_clk              (map_clk),
    .rst_n                (core_rst_n),
    .host_clk             (host_clk),
    .host_rst_n           (host_rst_n),
    .core_rst_pin_n       (rst_pin_n),
    .host_rst_pin_n       (host_rst_pin_n),
    .test_mode            (test_mode),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .bank_write           (bank_write),
    .bank_word            (bank_word),
    .bank_wdata           (bank_wdata),
    .bank_rdata           (bank_rdata),
    .track_enable         (track_enable),
    .status_clear_overrun (status_clear_overrun),
    .page_mark_ready      (page_mark_ready),
    .state_wr_en          (state_wr_en),
    .state_wr_index       (state_wr_index),
    .state_wr_data        (state_wr_data),
    .tracking             (tracking),
    .busy                 (busy),
    .overrun_sticky       (overrun_sticky),
    .overrun_count        (overrun_count),
    .epoch_count          (epoch_count),
    .page_pending         (page_pending),
    .active_page          (active_page),
    .mbist_start          (mbist_start),
    .mbist_busy           (mbist_busy),
    .mbist_done           (mbist_done),
    .mbist_fail           (mbist_fail),
    .mbist_fail_flags     (mbist_fail_flags),
    .mbist_fail_addr      (mbist_fail_addr),
    .mbist_fail_port_b    (mbist_fail_port_b),
    .win_valid            (win_valid),
    .win_write            (win_write),
    .win_macro            (win_macro),
    .win_addr             (win_addr),
    .win_wdata            (win_wdata),
    .win_rdata            (win_rdata),
    .win_done             (win_done),
    .geo_valid            (geo_valid),
    .geo_write            (geo_write),
    .geo_addr             (geo_addr),
    .geo_wdata            (geo_wdata),
    .geo_rdata            (geo_rdata),
    .geo_done             (geo_done),
    .window_clock_request   (window_clock_request),
    .geometry_clock_request (geometry_clock_request),
    .state_clock_request    (state_clock_request),
    .map_request            (map_request),
    .track_start            (track_start)
  );

  // Register banks, wired as in the top level
  logic [31:0]       pred_bank_rdata;
  logic [31:0]       filter_bank_rdata;
  logic [31:0]       input_bank_rdata;
  logic [31:0]       resid_bank_rdata;
  logic [31:0]       epoch_seconds;
  logic [8:0][31:0]  baselines;
  logic [13:0][31:0] process_noise;
  logic [31:0]       channel_enable;
  logic [31:0][4:0]  channel_length;
  logic [31:0]       power_ref;
  logic [31:0]       var_code;
  logic [31:0]       var_carrier;
  logic [31:0]       power_min;

  predictor_bank u_predictor_bank (
    .clk            (map_clk),
    .rst_n          (core_rst_n),
    .bank_write     (bank_write),
    .bank_word      (bank_word),
    .bank_wdata     (bank_wdata),
    .bank_rdata     (pred_bank_rdata),
    .epoch_seconds  (epoch_seconds),
    .baselines      (baselines)
  );

  filter_bank u_filter_bank (
    .clk           (map_clk),
    .rst_n         (core_rst_n),
    .bank_write    (bank_write),
    .bank_word     (bank_word),
    .bank_wdata    (bank_wdata),
    .bank_rdata    (filter_bank_rdata),
    .state         (state),
    .process_noise (process_noise)
  );

  channel_bank u_channel_bank (
    .clk            (map_clk),
    .rst_n          (core_rst_n),
    .bank_write     (bank_write),
    .bank_word      (bank_word),
    .bank_wdata     (bank_wdata),
    .bank_rdata     (input_bank_rdata),
    .channel_enable (channel_enable),
    .channel_length (channel_length)
  );

  residual_bank u_residual_bank (
    .clk         (map_clk),
    .rst_n       (core_rst_n),
    .bank_write  (bank_write),
    .bank_word   (bank_word),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (resid_bank_rdata),
    .power_ref   (power_ref),
    .var_code    (var_code),
    .var_carrier (var_carrier),
    .power_min   (power_min)
  );

  assign bank_rdata = pred_bank_rdata | filter_bank_rdata | input_bank_rdata | resid_bank_rdata;

  // Bank checks that run all the time once the first reset has ended
  bit monitors_on = 1'b0;
  bit host_reset_test = 1'b0;
  int monitor_reports = 0;

  function automatic void report(input string message);
    errors++;
    monitor_reports++;
    if (monitor_reports <= 20) $error("%0t: %s", $realtime, message);
  endfunction

  a_one_bank_reads: assert property (@(posedge clk) disable iff (!monitors_on)
      $onehot0({pred_bank_rdata != 32'd0, filter_bank_rdata != 32'd0, input_bank_rdata != 32'd0, resid_bank_rdata != 32'd0}))
    else report($sformatf("several banks drive a read word: predictor %08x, filter %08x, channel %08x, residual %08x",
                          pred_bank_rdata, filter_bank_rdata, input_bank_rdata, resid_bank_rdata));

  // Outside a reset a bank output moves only at a map_clk edge, and only while the host waits
  // for an acknowledge. A host reset leaves a captured access to finish on its own, so the
  // second rule is off in that test.
  logic [1087:0] bank_outputs;
  realtime map_edge_time = -1.0;

  assign bank_outputs = {epoch_seconds, baselines, process_noise, channel_enable, channel_length, power_ref, var_code, var_carrier, power_min};

  always @(posedge map_clk) map_edge_time = $realtime;

  always @(bank_outputs) begin
    if (monitors_on && core_rst_n === 1'b1) begin
      if ($realtime != map_edge_time) report("bank outputs changed away from a map_clk edge");
      if (!host_reset_test && !(reg_req === 1'b1 && reg_ack === 1'b0)) begin
        report($sformatf("bank outputs changed with no access in progress (reg_req %b, reg_ack %b)", reg_req, reg_ack));
      end
    end
  end

  // Core-side models
  int state_writes = 0;
  int page_marks = 0;
  int overrun_clears = 0;
  int mbist_starts = 0;
  logic [63:0] window_ram [16][256];
  logic [63:0] geometry_ram [128];

  // While the state moves, each word carries its index, a tag and the clk cycle count
  int clk_cycle = 0;
  bit state_moving = 1'b0;

  always_ff @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    if (state_moving) begin
      for (int i = 0; i < 14; i++) state[i] <= {4'(i), 4'hA, 24'(clk_cycle)};
    end
    if (state_wr_en) begin
      state[state_wr_index] <= state_wr_data;
      state_writes <= state_writes + 1;
      if (!state_clock_request) begin
        $error("state write without its clock request");
        errors++;
      end
    end
    if (page_mark_ready) page_marks <= page_marks + 1;
    if (status_clear_overrun) overrun_clears <= overrun_clears + 1;
  end

  // The dump input's gate opens on track_start, so track_enable may rise only the cycle after it
  logic track_start_q = 1'b0;
  logic track_enable_q = 1'b0;
  int   track_starts = 0;

  always_ff @(posedge clk) begin
    track_start_q <= track_start;
    track_enable_q <= track_enable;
    if (track_enable === 1'b1 && track_enable_q === 1'b0) begin
      track_starts <= track_starts + 1;
      if (!track_start_q) begin
        $error("track_enable rose without track_start in the cycle before");
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    if (mbist_start && !mbist_busy) begin
      mbist_starts <= mbist_starts + 1;
      repeat (3) @(posedge clk);
      mbist_busy <= 1'b1;
      repeat (400) @(posedge clk);
      mbist_busy <= 1'b0;
      mbist_done <= 1'b1;
    end
  end

  for (genvar m = 0; m < NUM_MACROS; m++) begin : g_fail
    assign mbist_fail_flags[m] = m % 3 == 1;
    assign mbist_fail_addr[m] = 8'(m * 17 + 3);
    assign mbist_fail_port_b[m] = m >= 4 && m < 4 + LANES;
  end

  // Window and geometry owners answer after a random delay, and need their clock requested
  always @(posedge clk) begin
    win_done <= 1'b0;
    if (win_valid) begin
      if (!window_clock_request) begin
        $error("window command without its clock request");
        errors++;
      end
      repeat ($urandom % 5) @(posedge clk);
      if (win_write) window_ram[win_macro][win_addr] <= win_wdata;
      win_rdata <= window_ram[win_macro][win_addr];
      win_done <= 1'b1;
    end
  end

  always @(posedge clk) begin
    geo_done <= 1'b0;
    if (geo_valid) begin
      if (!geometry_clock_request) begin
        $error("geometry command without its clock request");
        errors++;
      end
      repeat ($urandom % 7) @(posedge clk);
      if (geo_write) geometry_ram[geo_addr] <= geo_wdata;
      geo_rdata <= geometry_ram[geo_addr];
      geo_done <= 1'b1;
    end
  end

  // An acknowledge that the core raised before its reset can still rise at the first three
  // host_clk edges of the reset, and none rises later in it
  logic reg_ack_q = 1'b0;
  int core_reset_edges = 0;
  always @(posedge host_clk) begin
    reg_ack_q <= reg_ack;
    if (reg_ack && !reg_ack_q && core_reset_edges > 3) begin
      $error("acknowledge rose at host_clk edge %0d of a core reset", core_reset_edges);
      errors++;
    end
    core_reset_edges = rst_pin_n ? 0 : core_reset_edges + 1;
  end

  // Host bus functional model
  bit host_abort = 1'b0;

  bit ack_seen;
  time ack_time;
  always @(posedge reg_ack) ack_time = $time;

  task automatic host_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int wait_cycles;
    ack_seen = 1'b0;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    wait_cycles = 0;
    do begin
      @(posedge host_clk);
      wait_cycles++;
      if (wait_cycles > 400) begin
        $error("no acknowledge for address %03x", addr);
        errors++;
        break;
      end
    end while (!reg_ack && !host_abort);
    rdata = reg_rdata;
    if (reg_ack) begin
      ack_seen = 1'b1;
    end
    reg_req <= 1'b0;
    reg_write <= $urandom;
    reg_addr <= $urandom;
    reg_wdata <= $urandom;
    if (host_abort) return;
    wait_cycles = 0;
    do begin
      @(posedge host_clk);
      wait_cycles++;
      if (wait_cycles > 400) begin
        $error("acknowledge stuck high after address %03x", addr);
        errors++;
        break;
      end
    end while (reg_ack && !host_abort);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    host_access(1'b1, addr, data, unused);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    host_access(1'b0, addr, 32'd0, data);
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== expected) begin
      $error("%s: address %03x read %08x, expected %08x", what, addr, data, expected);
      errors++;
    end
  endtask

  // Model of the register file's read-write words
  logic [31:0] shadow [logic [11:0]];

  function automatic logic [31:0] rw_mask(input logic [11:0] addr);
    if (addr == 12'h004) return 32'h0000_0001;
    if (addr >= 12'h100 && addr <= 12'h17C) return 32'h0000_011F;
    if (addr == 12'h1C0) return 32'h0000_FF0F;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [11:0] random_rw_address();
    int pick;
    pick = $urandom % 6;
    case (pick)
      0: return 12'h01C + 12'(4 * ($urandom % 5));
      1: return 12'h030 + 12'(4 * ($urandom % 9));
      2: return 12'h060 + 12'(4 * ($urandom % 14));
      3: return 12'h100 + 12'(4 * ($urandom % 32));
      4: return 12'h1C4 + 12'(4 * ($urandom % 2));
      default: return 12'h1C0;
    endcase
  endfunction

  // Reset values as the register map gives them
  function automatic logic [31:0] reset_value(input logic [11:0] addr);
    case (addr)
      12'h01C: return 32'h0041_8937;
      12'h020: return 32'h0000_1000;
      12'h024: return 32'h0100_0000;
      12'h028: return 32'h0000_01A3;
      12'h02C: return 32'h0000_0000;
      default: return 32'd0;
    endcase
  endfunction

  task automatic shadow_reset();
    shadow.delete();
    shadow[12'h01C] = reset_value(12'h01C);
    shadow[12'h020] = reset_value(12'h020);
    shadow[12'h024] = reset_value(12'h024);
    shadow[12'h028] = reset_value(12'h028);
    shadow[12'h02C] = reset_value(12'h02C);
    for (int i = 0; i < 9; i++) shadow[12'h030 + 12'(4 * i)] = 32'd0;
    for (int i = 0; i < 14; i++) shadow[12'h060 + 12'(4 * i)] = 32'd0;
    for (int i = 0; i < 32; i++) shadow[12'h100 + 12'(4 * i)] = 32'd0;
    shadow[12'h1C0] = 32'd0;
    shadow[12'h1C4] = 32'd0;
    shadow[12'h1C8] = 32'd0;
  endtask

  task automatic check_all_shadow(input string what);
    foreach (shadow[a]) expect_reg(a, shadow[a], what);
  endtask

  task automatic check_outputs();
    if (epoch_seconds !== shadow[12'h01C] || power_ref !== shadow[12'h020] || var_code !== shadow[12'h024] || var_carrier !== shadow[12'h028]
        || power_min !== shadow[12'h02C]) begin
      $error("scalar configuration outputs differ from the registers");
      errors++;
    end
    for (int i = 0; i < 9; i++) begin
      if (baselines[i] !== shadow[12'h030 + 12'(4 * i)]) begin
        $error("baseline %0d output differs", i);
        errors++;
      end
    end
    for (int i = 0; i < 14; i++) begin
      if (process_noise[i] !== shadow[12'h060 + 12'(4 * i)]) begin
        $error("process noise %0d output differs", i);
        errors++;
      end
    end
    for (int c = 0; c < 32; c++) begin
      logic [31:0] word;
      logic [4:0] length;
      word = shadow[12'h100 + 12'(4 * c)];
      length = word[4:0];
      if (channel_enable[c] !== word[8] || channel_length[c] !== length) begin
        $error("channel %0d outputs %b %0d, register %08x", c, channel_enable[c], channel_length[c], word);
        errors++;
      end
    end
  endtask

  function automatic bit is_bank_word(input logic [11:0] addr);
    return addr >= 12'h01C && addr < 12'h180 && !(addr >= 12'h0A0 && addr <= 12'h0D4);
  endfunction

  // A write whose acknowledge must carry the word as it stood, after which only that word has moved
  task automatic write_known(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] acknowledged;
    host_access(1'b1, addr, data, acknowledged);
    if (acknowledged !== shadow[addr]) begin
      $error("write to %03x acknowledged with %08x, the word held %08x", addr, acknowledged, shadow[addr]);
      errors++;
    end
    shadow[addr] = data & rw_mask(addr);
    check_outputs();
  endtask

  // Register map
  task automatic test_register_map();
    logic [31:0] data;
    logic [11:0] addr;
    $display("register map");
    expect_reg(12'h000, ID_VALUE, "ID");
    check_all_shadow("reset value");
    expect_reg(12'h008, 32'h0000_0100, "STATUS after reset");
    expect_reg(12'h010, 32'h0000_1234, "OVERRUN_COUNT");
    expect_reg(12'h014, 32'h0BAD_CAFE, "EPOCH_COUNT");
    expect_reg(12'h018, 32'h0000_0002, "PAGE_CONTROL");

    for (int i = 0; i < 60; i++) begin
      addr = random_rw_address();
      data = $urandom;
      write_known(addr, data);
    end
    check_all_shadow("read back");
    check_outputs();

    // Read-only and unmapped words
    write_reg(12'h000, 32'hFFFF_FFFF);
    expect_reg(12'h000, ID_VALUE, "ID after write");
    write_reg(12'h010, 32'hFFFF_FFFF);
    expect_reg(12'h010, 32'h0000_1234, "OVERRUN_COUNT after write");
    foreach (shadow[a]) begin
      data = $urandom;
    end
    for (int i = 0; i < 12; i++) begin
      logic [11:0] hole;
      case ($urandom % 6)
        0: hole = 12'h058;
        1: hole = 12'h054 + 12'(4 * ($urandom % 3));
        2: hole = 12'h0D8 + 12'(4 * ($urandom % 10));
        3: hole = 12'h1D0 + 12'(4 * ($urandom % 300));
        4: hole = 12'hC00 + 12'(4 * ($urandom % 256));
        default: hole = 12'h1B4 + 12'(4 * ($urandom % 3));
      endcase
      write_reg(hole, $urandom);
      expect_reg(hole, 32'd0, "unmapped word");
    end
    expect_reg(12'h00C, 32'd0, "STATUS_CLEAR reads zero");
    expect_reg(12'h180, 32'd0, "MBIST_CONTROL reads zero");
    check_all_shadow("after read-only writes");

    // CONTROL
    write_reg(12'h004, 32'hFFFF_FFFF);
    expect_reg(12'h004, 32'd1, "CONTROL");
    if (!track_enable) begin
      $error("track_enable output low after CONTROL write");
      errors++;
    end
    write_reg(12'h004, 32'd0);
    expect_reg(12'h004, 32'd0, "CONTROL cleared");

    // STATUS from its sources
    tracking = 1'b1;
    overrun_sticky = 1'b1;
    page_pending = 1'b1;
    active_page = 1'b0;
    expect_reg(12'h008, 32'h0000_0085, "STATUS with sources set");
    expect_reg(12'h018, 32'h0000_0001, "PAGE_CONTROL pending");
    tracking = 1'b0;
    overrun_sticky = 1'b0;
    page_pending = 1'b0;
    active_page = 1'b1;

    // Pulses
    write_reg(12'h00C, 32'h0000_0004);
    write_reg(12'h00C, 32'h0000_0008);
    write_reg(12'h018, 32'h0000_0001);
    write_reg(12'h018, 32'h0000_0000);
    if (overrun_clears != 1 || page_marks != 1) begin
      $error("pulses: %0d overrun clears, %0d page marks, expected one each", overrun_clears, page_marks);
      errors++;
    end

    // MBIST status and results
    expect_reg(12'h184, 32'h0000_0000 | (32'(mbist_fail_flags) << 16), "MBIST_STATUS");
    // Address and port read as zero without the fail flag
    for (int m = 0; m < NUM_MACROS; m++) begin
      expect_reg(12'h188 + 12'(4 * m), mbist_fail_flags[m] ? {22'd0, mbist_fail_port_b[m], 1'b1, mbist_fail_addr[m]} : 32'd0, "MBIST_FAIL");
    end
  endtask

  // State writes only while tracking is stopped
  task automatic test_state();
    logic [31:0] value;
    $display("state");
    for (int i = 0; i < 14; i++) begin
      value = $urandom;
      write_reg(12'h0A0 + 12'(4 * i), value);
      expect_reg(12'h0A0 + 12'(4 * i), value, "STATE");
    end
    tracking = 1'b1;
    value = state[5];
    write_reg(12'h0B4, ~value);
    expect_reg(12'h0B4, value, "STATE write while tracking");
    tracking = 1'b0;
    busy = 1'b1;
    write_reg(12'h0B4, ~value);
    expect_reg(12'h0B4, value, "STATE write while busy");
    busy = 1'b0;
    if (state_writes != 14) begin
      $error("%0d state writes, expected 14", state_writes);
      errors++;
    end
  endtask

  // RAM window
  task automatic test_window();
    logic [63:0] word;
    logic [3:0] macro;
    logic [7:0] addr;
    $display("window");
    for (int i = 0; i < 8; i++) begin
      macro = 4'($urandom % NUM_MACROS);
      addr = $urandom;
      word = {$urandom, $urandom};
      write_reg(12'h1C0, {16'd0, addr, 4'd0, macro});
      write_reg(12'h1C4, word[31:0]);
      write_reg(12'h1C8, word[63:32]);
      write_reg(12'h1CC, 32'd1);
      shadow[12'h1C0] = {16'd0, addr, 4'd0, macro};
      if (window_ram[macro][addr] !== word) begin
        $error("window write to macro %0d word %0d stored %016x", macro, addr, window_ram[macro][addr]);
        errors++;
      end
      window_ram[macro][addr] = ~word;
      write_reg(12'h1CC, 32'd2);
      expect_reg(12'h1C4, ~word[31:0], "window read low");
      expect_reg(12'h1C8, ~word[63:32], "window read high");
      shadow[12'h1C4] = ~word[31:0];
      shadow[12'h1C8] = ~word[63:32];
    end
    expect_reg(12'h008, 32'h0000_0100, "no window error");

    // Refused while tracking, with MBIST busy, and for a macro that does not exist
    word = window_ram[2][7];
    write_reg(12'h1C0, 32'h0000_0702);
    write_reg(12'h004, 32'd1);
    write_reg(12'h1CC, 32'd1);
    write_reg(12'h004, 32'd0);
    if (window_ram[2][7] !== word) begin
      $error("window write performed while tracking");
      errors++;
    end
    expect_reg(12'h008, 32'h0000_0108, "window error after refused command");
    write_reg(12'h00C, 32'h0000_0008);
    expect_reg(12'h008, 32'h0000_0100, "window error cleared");
    write_reg(12'h1C0, 32'h0000_070F);
    write_reg(12'h1CC, 32'd2);
    expect_reg(12'h008, 32'h0000_0108, "window error for a missing macro");
    write_reg(12'h00C, 32'h0000_0008);
    write_reg(12'h1C0, shadow[12'h1C0]);
    check_outputs();
  endtask

  // Geometry page
  task automatic test_geometry();
    logic [63:0] word;
    logic [6:0] index;
    logic [63:0] previous;
    $display("geometry");
    for (int i = 0; i < 10; i++) begin
      index = $urandom;
      word = {$urandom, $urandom};
      write_reg(12'h800 + 12'(8 * index), word[31:0]);
      write_reg(12'h804 + 12'(8 * index), word[63:32]);
      if (geometry_ram[index] !== word) begin
        $error("geometry word %0d stored %016x, expected %016x", index, geometry_ram[index], word);
        errors++;
      end
      expect_reg(12'h800 + 12'(8 * index), word[31:0], "geometry low half");
      expect_reg(12'h804 + 12'(8 * index), word[63:32], "geometry high half");
    end
    page_pending = 1'b1;
    previous = geometry_ram[3];
    write_reg(12'h818, 32'h1111_1111);
    write_reg(12'h81C, 32'h2222_2222);
    page_pending = 1'b0;
    if (geometry_ram[3] !== previous) begin
      $error("geometry written while the page was pending");
      errors++;
    end
    expect_reg(12'h008, 32'h0000_0108, "window error after pending write");
    write_reg(12'h00C, 32'h0000_0008);
    check_outputs();
  endtask

  // Every bank word written once, its acknowledge compared with a read just before
  task automatic test_bank_words();
    logic [31:0] earlier;
    logic [31:0] acknowledged;
    logic [31:0] data;
    $display("bank words");
    foreach (shadow[a]) begin
      if (is_bank_word(a)) begin
        read_reg(a, earlier);
        if (earlier !== shadow[a]) begin
          $error("bank word %03x read %08x, expected %08x", a, earlier, shadow[a]);
          errors++;
        end
        data = $urandom;
        host_access(1'b1, a, data, acknowledged);
        if (acknowledged !== earlier) begin
          $error("write to %03x acknowledged with %08x, the read before it gave %08x", a, acknowledged, earlier);
          errors++;
        end
        shadow[a] = data & rw_mask(a);
        check_outputs();
      end
    end
    check_all_shadow("bank words read back");
  endtask

  // The banks take their reset values while the core is still in reset, with the map clock stopped
  task automatic test_bank_reset();
    $display("bank reset");
    foreach (shadow[a]) begin
      if (is_bank_word(a)) write_known(a, $urandom);
    end
    @(posedge host_clk);
    rst_pin_n = 1'b0;
    repeat (3) @(posedge clk);
    if (epoch_seconds !== 32'h0041_8937 || power_ref !== 32'h0000_1000 || var_code !== 32'h0100_0000 || var_carrier !== 32'h0000_01A3
        || power_min !== 32'h0000_0000) begin
      $error("scalar bank outputs in reset %08x %08x %08x %08x %08x", epoch_seconds, power_ref, var_code, var_carrier, power_min);
      errors++;
    end
    if (baselines !== '0 || process_noise !== '0 || channel_enable !== '0 || channel_length !== '0) begin
      $error("baseline, process noise or channel outputs not zero in reset");
      errors++;
    end
    rst_pin_n = 1'b1;
    shadow_reset();
    foreach (shadow[a]) expect_reg(a, reset_value(a), "reset value from the register map");
    check_outputs();
  endtask

  // STATE reads while every state word changes at each clk edge
  task automatic test_state_reads();
    logic [1087:0] outputs_before;
    logic [31:0] data;
    logic [11:0] addr;
    int index;
    int first;
    int last;
    int writes_before;
    $display("state reads");
    tracking = 1'b1;
    state_moving = 1'b1;
    writes_before = state_writes;
    for (int i = 0; i < 40; i++) begin
      index = $urandom % 14;
      addr = 12'h0A0 + 12'(4 * index);
      first = clk_cycle;
      if (i % 4 == 3) host_access(1'b1, addr, $urandom, data);
      else read_reg(addr, data);
      last = clk_cycle;
      if (data[31:24] !== {4'(index), 4'hA} || data[23:0] < 24'(first) || data[23:0] > 24'(last)) begin
        $error("STATE[%0d] at %03x gave %08x, expected index %0d and a cycle from %0d to %0d", index, addr, data, index, first, last);
        errors++;
      end
      if (i % 8 == 0) check_all_shadow("bank words while the state moves");
    end
    if (state_writes != writes_before) begin
      $error("STATE written while tracking");
      errors++;
    end

    // No bank output moves while the host is idle
    outputs_before = bank_outputs;
    repeat (200) @(posedge clk);
    if (bank_outputs !== outputs_before) begin
      $error("bank outputs changed while no access was made");
      errors++;
    end
    state_moving = 1'b0;
    tracking = 1'b0;
  endtask

  // Bank offsets above the first 512 bytes land in GEOMETRY or unmapped space, never in a bank
  task automatic test_aliases();
    logic [31:0] data;
    logic [31:0] acknowledged;
    logic [31:0] expected;
    logic [11:0] addr;
    logic [2:0] high;
    int writes_before;
    $display("aliases");
    writes_before = state_writes;
    for (int offset = 12'h01C; offset < 12'h180; offset += 4) begin
      if ((offset >= 12'h054 && offset < 12'h060) || (offset >= 12'h098 && offset < 12'h0A0) ||
          (offset >= 12'h0D8 && offset < 12'h100)) continue;
      for (int pick = 0; pick < 2; pick++) begin
        high = pick == 0 ? 3'(4 + $urandom % 2) : 3'(1 + $urandom % 7);
        addr = {high, offset[8:0]};
        data = $urandom;
        host_access(1'b1, addr, data, acknowledged);
        if (acknowledged !== 32'd0) begin
          $error("write to %03x acknowledged with %08x, expected zero", addr, acknowledged);
          errors++;
        end
        check_outputs();
        read_reg(addr, data);
        if (addr >= 12'h800 && addr < 12'hC00) expected = addr[2] ? geometry_ram[addr[9:3]][63:32] : geometry_ram[addr[9:3]][31:0];
        else expected = 32'd0;
        if (data !== expected) begin
          $error("alias %03x of %03x read %08x, expected %08x", addr, offset, data, expected);
          errors++;
        end
      end
    end
    if (state_writes != writes_before) begin
      $error("a write above the first 512 bytes reached the state");
      errors++;
    end
    check_all_shadow("after aliases");

    // Window registers leave the banks alone
    for (int i = 0; i < 6; i++) begin
      addr = 12'h1C0 + 12'(4 * ($urandom % 3));
      write_known(addr, $urandom);
    end
    check_outputs();
    check_all_shadow("after window accesses");
  endtask

  // MBIST start and the track enable interlock
  task automatic test_mbist_control();
    $display("mbist control");
    write_reg(12'h004, 32'd1);
    write_reg(12'h180, 32'd1);
    write_reg(12'h004, 32'd0);
    repeat (10) @(posedge clk);
    if (mbist_starts != 0) begin
      $error("MBIST started while tracking");
      errors++;
    end
    write_reg(12'h180, 32'd1);
    write_reg(12'h004, 32'd1);
    expect_reg(12'h004, 32'd0, "track enable refused while MBIST runs");
    wait (mbist_done);
    if (mbist_starts != 1) begin
      $error("%0d MBIST starts, expected one", mbist_starts);
      errors++;
    end
    expect_reg(12'h184, 32'h0000_0002 | (32'(mbist_fail_flags) << 16), "MBIST_STATUS done");
  endtask

  // Host reset alone at a random point of a write
  task automatic test_host_reset(input int rounds);
    logic [11:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    int marks_before;
    $display("host reset");
    for (int r = 0; r < rounds; r++) begin
      addr = random_rw_address();
      old_value = shadow[addr];
      new_value = $urandom & rw_mask(addr);
      marks_before = page_marks;
      fork
        begin
          write_reg(addr, new_value);
        end
        begin
          #($urandom % int'(12 * host_half));
          host_rst_pin_n = 1'b0;
          host_abort = 1'b1;
          #(1 + $urandom % int'(4 * host_half));
          host_rst_pin_n = 1'b1;
        end
      join
      host_abort = 1'b0;

      // The first access after the reset ends, then the outcome: the original write or none
      @(posedge host_clk);
      read_reg(addr, data);
      if (data !== old_value && data !== new_value) begin
        $error("host reset: %03x reads %08x, neither old %08x nor new %08x", addr, data, old_value, new_value);
        errors++;
      end
      shadow[addr] = data;
      if (r % 8 == 7) check_all_shadow("after host reset");
    end
    check_outputs();
  endtask

  // Requests that the core takes, seen at the clk edge that moves it out of idle
  int core_commits = 0;

  always @(posedge clk) begin
    if (core_rst_n === 1'b1 && dut.u_core.step == dut.u_core.IDLE && dut.req_synced === 1'b1) core_commits++;
  end

  // Host reset alone in test mode, where the host pin also clears the core's request
  // synchronizer. The reset falls at half-cycle steps of clk from the host's request level, so
  // that it meets the level in each synchronizer stage. A write that the core has not taken by
  // then must be cancelled, none may be taken during the reset, and one taken before it is
  // performed.
  task automatic test_mode_host_reset(input int passes);
    logic [11:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    int commits_before;
    int commits_at_reset;
    bit taken;
    bit in_flight;
    int cancelled = 0;
    int performed = 0;
    int met_in_flight = 0;
    $display("host reset in test mode");
    test_mode = 1'b1;
    repeat (4) @(posedge host_clk);
    for (int pass = 0; pass < passes; pass++) begin
      for (int step = 0; step < 12; step++) begin
        addr = random_rw_address();
        old_value = shadow[addr];
        new_value = ~old_value & rw_mask(addr);
        commits_before = core_commits;
        fork
          write_reg(addr, new_value);
          begin
            // Half a clk period apart and never on a rising clk edge
            wait (dut.req_level === 1'b1);
            repeat (1 + step / 2) @(negedge clk);
            #((step % 2 == 0 ? 0.3 : 1.3) * clk_half);
            taken = core_commits != commits_before;
            in_flight = !taken && (dut.u_req_sync.stage1_q === 1'b1 || dut.req_synced === 1'b1);
            host_rst_pin_n = 1'b0;
            host_abort = 1'b1;
            commits_at_reset = core_commits;
            #0.01;
            if (dut.req_synced !== 1'b0) begin
              $error("test mode: request synchronizer not cleared by the host reset pin (step %0d)", step);
              errors++;
            end
            #(4 * host_half);
            if (core_commits != commits_at_reset) begin
              $error("test mode: the core took a request during a host reset (step %0d, %s)", step,
                     in_flight ? "level in the synchronizer" : "no level in the synchronizer");
              errors++;
            end
            host_rst_pin_n = 1'b1;
          end
        join
        host_abort = 1'b0;
        met_in_flight += in_flight;

        @(posedge host_clk);
        read_reg(addr, data);
        if (data !== (taken ? new_value : old_value)) begin
          $error("test mode: host reset at step %0d: %03x reads %08x, expected %08x (write %s before the reset)", step, addr,
                 data, taken ? new_value : old_value, taken ? "taken" : "not taken");
          errors++;
        end
        if (taken) performed++;
        else cancelled++;
        shadow[addr] = data;
      end
    end
    test_mode = 1'b0;
    repeat (4) @(posedge host_clk);
    $display("%0d writes cancelled, %0d performed, %0d resets met the level in the synchronizer", cancelled, performed,
             met_in_flight);
    if (met_in_flight == 0 || performed == 0) begin
      $error("test mode: the host resets never met a level in the synchronizer or a taken write");
      errors++;
    end
    check_all_shadow("after host resets in test mode");
  endtask

  // Core reset alone at a random point of a write
  task automatic test_core_reset(input int rounds);
    logic [11:0] addr;
    logic [31:0] new_value;
    logic [31:0] data;
    time reset_time;
    time early_end;
    int marks_before;
    bit mark;
    $display("core reset");
    for (int r = 0; r < rounds; r++) begin
      mark = r % 2 == 1;
      addr = mark ? 12'h018 : random_rw_address();
      new_value = mark ? 32'd1 : $urandom & rw_mask(addr);
      marks_before = page_marks;
      reset_time = 0;
      fork
        begin
          write_reg(addr, new_value);
        end
        begin
          #($urandom % int'(12 * host_half));
          rst_pin_n = 1'b0;
          reset_time = $time;
          marks_before = page_marks;
          #(6 * host_half + 1 + $urandom % int'(6 * clk_half));
          rst_pin_n = 1'b1;
        end
      join
      shadow_reset();

      // An acknowledge by the third host_clk edge of the reset is the one of an access performed
      // before it, and a later one that of an access performed exactly once after it
      early_end = reset_time + time'(6 * host_half) + 1;
      if (mark) begin
        repeat (4) @(posedge clk);
        if (ack_time > early_end ? page_marks != marks_before + 1 : page_marks != marks_before) begin
          $error("core reset: page mark performed %0d times after the reset", page_marks - marks_before);
          errors++;
        end
      end else begin
        if (ack_time > early_end) shadow[addr] = new_value;
        read_reg(addr, data);
        if (data !== shadow[addr]) begin
          $error("core reset: %03x reads %08x, expected %08x", addr, data, shadow[addr]);
          errors++;
        end
        shadow[addr] = data;
      end

      // An access in the first cycle after the core reset ends
      fork
        begin
          rst_pin_n = 1'b0;
          #(2 * clk_half + 0.1);
          rst_pin_n = 1'b1;
        end
      join
      shadow_reset();
      addr = random_rw_address();
      new_value = $urandom & rw_mask(addr);
      write_reg(addr, new_value);
      shadow[addr] = new_value;
      expect_reg(addr, new_value, "first access after core reset");
    end
    check_all_shadow("after core resets");
  endtask

  // Capture model of the host flops behind ack_synced. A zero-delay simulation gives every flop
  // the same value at an edge, but a level that changes in the capture window of a host_clk edge
  // reaches state, req_level, reg_ack and reg_rdata through logic of different depth, so each can
  // take the old or the new value. When ack_synced falls between edges and within the window,
  // the flops that capture_old selects are given the outcome of the old, high value for one edge.
  localparam realtime CAPTURE_WINDOW = 0.2;
  logic [3:0] capture_old = 4'd0;
  int capture_splits = 0;
  realtime host_edge_time = 0.0;
  realtime ack_fall_time = -1.0;

  always @(posedge host_clk) host_edge_time = $realtime;

  always @(negedge dut.ack_synced) begin
    if ($realtime != host_edge_time && host_rst_n === 1'b1) ack_fall_time = $realtime;
  end

  always @(posedge host_clk) begin
    logic [31:0] data_before;
    bit requesting;
    requesting = dut.u_host.state == dut.u_host.REQUEST;
    data_before = dut.core_rdata;
    if (requesting && ack_fall_time >= 0 && $realtime - ack_fall_time <= CAPTURE_WINDOW) begin
      #0.01;
      capture_splits++;
      if (capture_old[0]) begin
        force dut.u_host.state = dut.u_host.ACKED;
        release dut.u_host.state;
      end
      if (capture_old[1]) begin
        force dut.u_host.req_level = 1'b0;
        release dut.u_host.req_level;
      end
      if (capture_old[2]) begin
        force dut.u_host.reg_ack = 1'b1;
        release dut.u_host.reg_ack;
      end
      if (capture_old[3]) begin
        force dut.u_host.reg_rdata = data_before;
        release dut.u_host.reg_rdata;
      end
    end
  end

  // Core reset in the capture window of the host_clk edge that takes an acknowledge, once for
  // each pattern of the capture model, then a request held through a whole core reset
  task automatic test_core_reset_capture();
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] unused;
    realtime release_time;
    int marks_before;
    bit reached;
    int errors_before;
    int failed_rounds = 0;
    $display("core reset at the acknowledge");
    for (int pattern = 0; pattern < 16; pattern++) begin
      errors_before = errors;
      addr = random_rw_address();
      value = $urandom & rw_mask(addr);
      write_known(addr, value);
      read_reg(12'h000, unused);
      capture_old = 4'(pattern);
      reached = 1'b0;
      fork
        read_reg(addr, data);
        begin
          wait (dut.ack_synced === 1'b1);
          #(2 * host_half - 0.05);
          reached = dut.u_host.state == dut.u_host.REQUEST && dut.ack_synced === 1'b1;
          rst_pin_n = 1'b0;
          #(12 * host_half);
          rst_pin_n = 1'b1;
          release_time = $realtime;
        end
      join
      capture_old = 4'd0;
      if (!reached) begin
        $error("core reset: the read of %03x was not waiting on a high ack_synced at the reset", addr);
        errors++;
      end
      if (!ack_seen) begin
        $error("core reset: the read of %03x was neither acknowledged nor completed (capture pattern %b)", addr, 4'(pattern));
        errors++;
      end else if (ack_time < release_time ? data !== value : data !== reset_value(addr)) begin
        $error("core reset: the read of %03x gave %08x (capture pattern %b)", addr, data, 4'(pattern));
        errors++;
      end
      shadow_reset();

      // A later access
      addr = random_rw_address();
      write_known(addr, $urandom);
      expect_reg(addr, shadow[addr], "access after a core reset at the acknowledge");

      // Only a host reset brings a hung port back, so that the next pattern starts clean
      if (errors != errors_before) begin
        failed_rounds++;
        host_reset_test = 1'b1;
        host_rst_pin_n = 1'b0;
        #(4 * host_half);
        host_rst_pin_n = 1'b1;
        repeat (8) @(posedge host_clk);
        host_reset_test = 1'b0;
      end
    end
    $display("%0d capture splits modelled, %0d of 16 patterns failed", capture_splits, failed_rounds);

    // A page mark held through the whole reset is performed once after it
    fork
      write_reg(12'h018, 32'd1);
      begin
        wait (dut.req_level === 1'b1);
        rst_pin_n = 1'b0;
        marks_before = page_marks;
        #(16 * host_half);
        rst_pin_n = 1'b1;
        release_time = $realtime;
      end
    join
    repeat (4) @(posedge clk);
    if (!ack_seen || ack_time < release_time || page_marks != marks_before + 1) begin
      $error("core reset: page mark held through the reset acknowledged %s, performed %0d times",
             !ack_seen ? "never" : ack_time < release_time ? "in the reset" : "after it", page_marks - marks_before);
      errors++;
    end
    shadow_reset();
    check_all_shadow("after core resets at the acknowledge");
  endtask

  // Bad inputs that the checks must catch
  initial begin
    if (fault == "hold_reset") begin
      // Holding registers cleared by the host reset, as in an unsafe crossing
      forever begin
        @(negedge host_rst_pin_n);
        force dut.u_host.hold_wdata = 32'd0;
        @(posedge host_rst_pin_n);
        release dut.u_host.hold_wdata;
      end
    end
    if (fault == "ack_in_reset") begin
      // Acknowledge raised in the middle of a core reset
      forever begin
        @(negedge rst_pin_n);
        #(4 * host_half);
        if (!rst_pin_n) begin
          force dut.ack_level = 1'b1;
          @(posedge rst_pin_n);
          release dut.ack_level;
        end
      end
    end
    if (fault == "req_clear") begin
      // Request synchronizer cleared by the core reset alone, as in functional mode
      force dut.req_clear_n = core_rst_n;
    end
    if (fault == "read_data") begin
      force dut.u_host.reg_rdata[9] = 1'b1;
    end
    if (fault == "shared_read") begin
      // Away from its own words the channel bank echoes the predictor's read word, which the OR
      // hides from every read
      forever begin
        if (bank_word >= 7'd64 && bank_word < 7'd96) release input_bank_rdata;
        else force input_bank_rdata = pred_bank_rdata;
        @(bank_word);
      end
    end
  end

  initial begin
    shadow_reset();
    #(50 * host_half);
    host_rst_pin_n = 1'b1;
    rst_pin_n = 1'b1;
    @(posedge host_clk);
    monitors_on = 1'b1;
    test_register_map();
    test_state();
    test_window();
    test_geometry();
    test_bank_words();
    test_bank_reset();
    test_state_reads();
    test_aliases();
    test_mbist_control();
    host_reset_test = 1'b1;
    test_host_reset(40);
    test_mode_host_reset(2);
    host_reset_test = 1'b0;
    test_core_reset(30);
    test_core_reset_capture();
    if (track_starts == 0) begin
      $error("tracking was never started, so the track_start check saw nothing");
      errors++;
    end
    if (errors == 0) $display("UNIT PASS register_port");
    else $fatal(1, "UNIT FAIL register_port: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "UNIT FAIL register_port: watchdog");
  end

endmodule
