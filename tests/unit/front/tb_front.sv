// Front-end testbench: dump input, four accumulators, discriminator and
// residual buffers wired as in the top, each gated unit behind its own clock
// gate. Commands and expected residual words come from gen_vectors.py.
`timescale 1ns / 1ps

module tb_front;

  import attitude_pkg::*;

  localparam real PERIOD = 7.3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2.0) clk = !clk;

  // Configuration and sequencer side
  logic              track_enable = 1'b0;
  logic [31:0]       channel_enable = '0;
  logic [31:0][4:0]  channel_length = '0;
  logic [31:0]       power_ref = '0;
  logic [31:0]       var_code = '0;
  logic [31:0]       var_carrier = '0;
  logic [31:0]       power_min = '0;
  logic              open_buffer = 1'b0;
  logic              buffer_swap = 1'b0;
  logic [31:0]       channel_hold_set = '0;
  logic              channel_hold_set_valid = 1'b0;
  logic [31:0]       channel_hold_clear = '0;
  logic              tracking_strobe = 1'b0;

  // Dump link
  logic              dump_valid = 1'b0;
  logic [103:0]      dump_data = '0;
  logic              dump_ready;

  // Filter side
  logic              resid_rd_en = 1'b0;
  logic              resid_rd_buffer = 1'b0;
  logic [7:0]        resid_rd_slot = '0;
  logic [63:0]       resid_rd_data;
  logic              flag_buffer = 1'b0;
  logic [255:0]      flags;

  // Window
  logic              win_valid = 1'b0;
  logic              win_write = 1'b0;
  logic [3:0]        win_macro = '0;
  logic [7:0]        win_addr = '0;
  logic [63:0]       win_wdata = '0;

  // Inter-unit wires
  logic [31:0]       channel_held;
  logic [3:0]        acc_ram_men;
  logic              acc_ram_wen;
  logic              acc_ram_ren;
  logic [7:0]        acc_ram_addr;
  logic [47:0]       acc_ram_din;
  logic [1:0]        input_work_tags;
  logic [3:0][31:0]  acc_pending;
  logic [3:0][31:0]  acc_pending_tag;
  logic [3:0]        sum_request;
  logic [4:0]        sum_channel;
  logic [3:0]        sum_accept;
  logic [3:0]        sum_valid;
  logic [3:0][47:0]  sum_data;
  logic [3:0][1:0]   acc_work_tags;
  logic [3:0]        acc_active;
  logic              disc_active;
  logic              sum_closing;
  logic              closed_pending;
  logic              write_valid;
  logic              write_buffer;
  logic [7:0]        write_slot;
  logic [63:0]       write_data;
  logic              write_ready;
  logic [1:0][31:0]  buffer_power_ref;
  logic [1:0][31:0]  buffer_var_code;
  logic [1:0][31:0]  buffer_var_carrier;
  logic [1:0][31:0]  buffer_power_min;
  logic              write_keep;
  logic [3:0][63:0]  acc_win_rdata;
  logic [3:0]        acc_win_done;
  logic [63:0]       resid_win_rdata;
  logic              resid_win_done;

  // Clock gates with their enable flops, as the clock control builds them.
  // A window command must find the owner's clock running, so the register
  // side requests the clocks from the cycle before the command to its done.
  logic       window_clock = 1'b0;
  logic [3:0] acc_enable_q;
  logic       disc_enable_q;
  logic [3:0] acc_clk;
  logic       disc_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_enable_q <= '0;
      disc_enable_q <= 1'b0;
    end else begin
      acc_enable_q <= acc_active | {4{window_clock}};
      disc_enable_q <= disc_active || sum_closing;
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_acc_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (acc_enable_q[a]),
      .scan_en   (1'b0),
      .gated_clk (acc_clk[a])
    );
  end

  clock_gate u_disc_gate (
    .clk       (clk),
    .enable    (disc_enable_q),
    .scan_en   (1'b0),
    .gated_clk (disc_clk)
  );

  // Units
  dump_input u_dump_input (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .dump_valid             (dump_valid),
    .dump_data              (dump_data),
    .dump_ready             (dump_ready),
    .track_enable           (track_enable),
    .mbist_busy             (1'b0),
    .open_buffer            (open_buffer),
    .tracking_strobe        (tracking_strobe),
    .channel_hold_set       (channel_hold_set),
    .channel_hold_set_valid (channel_hold_set_valid),
    .channel_hold_clear     (channel_hold_clear),
    .channel_held           (channel_held),
    .channel_enable         (channel_enable),
    .channel_length         (channel_length),
    .pending                (acc_pending),
    .pending_tag            (acc_pending_tag),
    .sum_request            (sum_request),
    .sum_channel            (sum_channel),
    .sum_accept             (sum_accept),
    .sum_valid              (sum_valid),
    .ram_men                (acc_ram_men),
    .ram_wen                (acc_ram_wen),
    .ram_ren                (acc_ram_ren),
    .ram_addr               (acc_ram_addr),
    .ram_din                (acc_ram_din),
    .ram_rdata              (sum_data),
    .acc_active             (acc_active),
    .input_active           (),
    .sum_closing            (sum_closing),
    .input_work_tags        (input_work_tags),
    .acc_work_tags          (acc_work_tags)
  );

  for (genvar a = 0; a < 4; a++) begin : g_acc
    accumulator #(.ANTENNA(a)) u_accumulator (
      .clk              (acc_clk[a]),
      .rst_n            (rst_n),
      .mbist_busy       (1'b0),
      .ram_men          (acc_ram_men[a]),
      .ram_wen          (acc_ram_wen),
      .ram_ren          (acc_ram_ren),
      .ram_addr         (acc_ram_addr),
      .ram_din          (acc_ram_din),
      .read_data        (sum_data[a]),
      .win_valid        (win_valid),
      .win_write        (win_write),
      .win_macro        (win_macro),
      .win_addr         (win_addr),
      .win_wdata        (win_wdata),
      .win_rdata        (acc_win_rdata[a]),
      .win_done         (acc_win_done[a]),
      .bist_en          (1'b0),
      .bist_men         (1'b0),
      .bist_wen         (1'b0),
      .bist_ren         (1'b0),
      .bist_addr        (8'd0),
      .bist_wdata_bit   (1'b0),
      .bist_checker     (1'b0),
      .bist_port_b      (1'b0),
      .bist_compare     (1'b0),
      .bist_clear       (1'b0),
      .bist_fail        (),
      .bist_fail_addr   (),
      .bist_fail_port_b ()
    );
  end

  discriminator u_discriminator (
    .clk             (disc_clk),
    .rst_n           (rst_n),
    .track_enable    (track_enable),
    .open_buffer     (open_buffer),
    .buffer_power_ref   (buffer_power_ref),
    .buffer_var_code    (buffer_var_code),
    .buffer_var_carrier (buffer_var_carrier),
    .buffer_power_min   (buffer_power_min),
    .channel_held    (channel_held),
    .acc_pending     (acc_pending),
    .acc_pending_tag (acc_pending_tag),
    .sum_request     (sum_request),
    .sum_channel     (sum_channel),
    .sum_accept      (sum_accept),
    .sum_valid       (sum_valid),
    .sum_data        (sum_data),
    .input_work_tags (input_work_tags),
    .acc_work_tags   (acc_work_tags),
    .write_valid     (write_valid),
    .write_buffer    (write_buffer),
    .write_slot      (write_slot),
    .write_data      (write_data),
    .write_keep      (write_keep),
    .write_ready     (write_ready),
    .closed_pending  (closed_pending),
    .disc_active     (disc_active)
  );

  residual_buffer u_residual_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .track_enable     (track_enable),
    .mbist_busy       (1'b0),
    .open_buffer      (open_buffer),
    .buffer_swap      (buffer_swap),
    .channel_held     (channel_held),
    .power_ref        (power_ref),
    .var_code         (var_code),
    .var_carrier      (var_carrier),
    .power_min        (power_min),
    .buffer_power_ref   (buffer_power_ref),
    .buffer_var_code    (buffer_var_code),
    .buffer_var_carrier (buffer_var_carrier),
    .buffer_power_min   (buffer_power_min),
    .write_valid      (write_valid),
    .write_buffer     (write_buffer),
    .write_slot       (write_slot),
    .write_data       (write_data),
    .write_keep       (write_keep),
    .write_ready      (write_ready),
    .resid_rd_en      (resid_rd_en),
    .resid_rd_buffer  (resid_rd_buffer),
    .resid_rd_slot    (resid_rd_slot),
    .resid_rd_data    (resid_rd_data),
    .flag_buffer      (flag_buffer),
    .flags            (flags),
    .win_valid        (win_valid),
    .win_write        (win_write),
    .win_macro        (win_macro),
    .win_addr         (win_addr),
    .win_wdata        (win_wdata),
    .win_rdata        (resid_win_rdata),
    .win_done         (resid_win_done),
    .bist_en          (1'b0),
    .bist_men         (1'b0),
    .bist_wen         (1'b0),
    .bist_ren         (1'b0),
    .bist_addr        (8'd0),
    .bist_wdata_bit   (1'b0),
    .bist_checker     (1'b0),
    .bist_port_b      (1'b0),
    .bist_compare     (1'b0),
    .bist_clear       (1'b0),
    .bist_fail        (),
    .bist_fail_addr   (),
    .bist_fail_port_b ()
  );

  // Link and port checks
  int errors = 0;
  int checked_words = 0;
  int dumps_sent = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Ready is a registered output, so it falls one cycle after tracking stops
  logic track_enable_d1 = 1'b0;

  always @(negedge clk) begin
    track_enable_d1 <= track_enable;
    if (!rst_n && cycle > 0 && dump_ready !== 1'b0) begin
      $error("dump_ready not low in reset");
      errors++;
    end
    if (rst_n && !track_enable && !track_enable_d1 && dump_ready !== 1'b0) begin
      $error("dump_ready high while tracking is stopped");
      errors++;
    end
  end

  // A pulse on the closed-pending output is fine; a rise after it fell within
  // one epoch means work tagged with the closed buffer reappeared.
  logic closed_seen_low = 1'b0;

  always @(posedge clk) begin
    if (buffer_swap) begin
      closed_seen_low <= 1'b0;
    end else if (closed_pending === 1'b0) begin
      closed_seen_low <= 1'b1;
    end else if (closed_seen_low && closed_pending === 1'b1) begin
      $error("closed_pending rose again after it fell");
      errors++;
      closed_seen_low <= 1'b0;
    end
  end

  // Cases that the run must reach
  int stalled_cycles = 0;
  int early_closes = 0;
  int pending_conflicts = 0;
  int blocked_writes = 0;
  int held_drops = 0;

  int disc_busy_cycles = 0;
  int sums_written = 0;
  int words_accepted = 0;

  always @(posedge clk) begin
    if (u_discriminator.state != u_discriminator.SCAN) begin
      disc_busy_cycles++;
    end
    if (write_valid && write_ready && write_slot[0]) begin
      sums_written++;
    end
    if (u_dump_input.accepted) begin
      words_accepted++;
    end
    if (dump_valid && !dump_ready && track_enable) begin
      stalled_cycles++;
    end
    if (write_valid && !write_ready) begin
      blocked_writes++;
    end
  end

  always @(posedge clk) begin
    if (u_dump_input.decide && u_dump_input.early_close) begin
      early_closes++;
    end
    if (u_dump_input.idle && u_dump_input.head_valid && track_enable) begin
      if (!u_dump_input.drop
          && u_dump_input.pending_q[u_dump_input.head_antenna][u_dump_input.head_channel]) begin
        pending_conflicts++;
      end
      if (u_dump_input.take_dump && u_dump_input.drop && |channel_held) begin
        held_drops++;
      end
    end
  end

  // A dropped dump at the head opens no accumulator gate beyond its own antenna's
  int dropped_head_cycles = 0;

  always @(posedge clk) begin
    if (u_dump_input.head_valid && u_dump_input.head_drop && u_dump_input.idle && !u_dump_input.sweep_active
        && u_dump_input.sum_request == '0 && u_dump_input.ram_men_q == '0) begin
      dropped_head_cycles++;
      if ((acc_active & ~(4'b0001 << u_dump_input.head_antenna)) != '0) begin
        $error("accumulator gates %b open for a dropped dump of antenna %0d", acc_active, u_dump_input.head_antenna);
        errors++;
      end
    end
  end

  // Residual reads through the filter port, two-cycle latency
  task automatic read_slot(input logic buffer, input logic [7:0] slot, output logic [63:0] data);
    @(negedge clk);
    resid_rd_en = 1'b1;
    resid_rd_buffer = buffer;
    resid_rd_slot = slot;
    @(negedge clk);
    resid_rd_en = 1'b0;
    @(negedge clk);
    data = resid_rd_data;
  endtask

  // Expected contents of the buffer closed by the last swap
  logic [255:0] expected_flags;
  logic [63:0]  expected_word [256];
  logic         expected_buffer;
  logic         check_running = 1'b0;

  task automatic check_closed_buffer();
    logic [63:0] data;
    int waited;
    waited = 0;
    while (closed_pending !== 1'b0) begin
      @(negedge clk);
      waited++;
      if (waited > 200000) begin
        $error("closed_pending stuck high");
        errors++;
        break;
      end
    end
    flag_buffer = expected_buffer;
    @(negedge clk);
    if (flags !== expected_flags) begin
      $error("buffer %0d flags %h, expected %h", expected_buffer, flags, expected_flags);
      errors++;
    end
    for (int slot = 0; slot < 256; slot++) begin
      if (expected_flags[slot]) begin
        read_slot(expected_buffer, 8'(slot), data);
        checked_words++;
        if (data !== expected_word[slot]) begin
          $error("buffer %0d slot %0d read %h, expected %h", expected_buffer, slot, data, expected_word[slot]);
          errors++;
        end
      end
    end
    check_running = 1'b0;
  endtask

  // Reads of the open buffer at random times, as a stress on the write port.
  // Their data is not checked, because the open buffer is still being written.
  logic noise_enable = 1'b0;

  always @(negedge clk) begin
    if (noise_enable && !check_running && !resid_rd_en && ($urandom % 8) == 0) begin
      resid_rd_en = 1'b1;
      resid_rd_buffer = open_buffer;
      resid_rd_slot = 8'($urandom);
      @(negedge clk);
      resid_rd_en = 1'b0;
    end
  end

  task automatic wait_check();
    while (check_running) begin
      @(negedge clk);
    end
  endtask

  // Dumps
  task automatic send_dump(input int gap, input logic [103:0] word);
    int waited;
    repeat (gap) @(negedge clk);
    dump_valid = 1'b1;
    dump_data = word;
    waited = 0;
    @(posedge clk);
    while (dump_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 100000) begin
        $fatal(1, "dump link stuck");
      end
    end
    dumps_sent++;
    @(negedge clk);
    dump_valid = 1'b0;
    dump_data = 'x;
  endtask

  // Idle front end: no dump, sum or result anywhere
  task automatic quiesce();
    int quiet;
    quiet = 0;
    while (quiet < 8) begin
      @(negedge clk);
      if (input_work_tags == '0 && acc_work_tags == '0 && !disc_active && acc_active == '0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // Window access while tracking is stopped
  task automatic window(input logic write, input logic [3:0] macro, input logic [7:0] address,
                        input logic [63:0] data, output logic [63:0] result);
    logic done;
    @(negedge clk);
    window_clock = 1'b1;
    @(negedge clk);
    win_valid = 1'b1;
    win_write = write;
    win_macro = macro;
    win_addr = address;
    win_wdata = data;
    @(negedge clk);
    win_valid = 1'b0;
    done = 1'b0;
    for (int wait_cycle = 0; wait_cycle < 4 && !done; wait_cycle++) begin
      @(posedge clk);
      #0.1;
      if ((|acc_win_done) || resid_win_done) begin
        done = 1'b1;
        result = (macro < 4) ? acc_win_rdata[macro] : resid_win_rdata;
      end
    end
    if (!done) begin
      $error("window access to macro %0d gave no done", macro);
      errors++;
    end
    @(negedge clk);
    window_clock = 1'b0;
  endtask

  task automatic window_test();
    logic [63:0] pattern;
    logic [63:0] result;
    logic [63:0] expected;
    int macros [6];
    macros = '{0, 1, 2, 3, MACRO_RESID0, MACRO_RESID1};
    foreach (macros[m]) begin
      pattern = {$urandom, $urandom};
      window(1'b1, 4'(macros[m]), 8'(8'h5A + m), pattern, result);
      window(1'b0, 4'(macros[m]), 8'(8'h5A + m), '0, result);
      expected = (macros[m] < 4) ? {16'd0, pattern[47:0]} : pattern;
      if (result !== expected) begin
        $error("window macro %0d read %h, expected %h", macros[m], result, expected);
        errors++;
      end
    end
  endtask

  // Command interpreter
  initial begin
    string vectors;
    string command;
    int file;
    int code;
    int number;
    int slot;
    logic [103:0] word;
    logic [63:0] data;
    logic [31:0] value [4];

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(vectors, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", vectors);
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    noise_enable = 1'b1;

    while (!$feof(file)) begin
      code = $fscanf(file, "%s", command);
      if (code != 1) begin
        break;
      end
      case (command)
        "config": begin
          code = $fscanf(file, "%h %h %h %h", value[0], value[1], value[2], value[3]);
          channel_enable = value[0];
          power_ref = value[1];
          var_code = value[2];
          var_carrier = value[3];
        end
        "floor": begin
          // POWER_MIN, taken by the buffer that opens next
          code = $fscanf(file, "%h", value[0]);
          power_min = value[0];
        end
        "length": begin
          code = $fscanf(file, "%d %d", number, slot);
          channel_length[number] = 5'(slot);
        end
        "track": begin
          code = $fscanf(file, "%d", number);
          wait_check();
          @(negedge clk);
          track_enable = number[0];
          if (!number[0]) begin
            repeat (20) @(negedge clk);
            window_test();
          end
        end
        "dump": begin
          code = $fscanf(file, "%d %h", number, word);
          send_dump(number, word);
        end
        "quiesce": begin
          wait_check();
          quiesce();
        end
        "hold": begin
          code = $fscanf(file, "%h", value[0]);
          @(negedge clk);
          channel_hold_set = value[0];
          channel_hold_set_valid = 1'b1;
          @(negedge clk);
          channel_hold_set_valid = 1'b0;
          channel_hold_set = '0;
        end
        "release": begin
          code = $fscanf(file, "%h", value[0]);
          quiesce();
          @(negedge clk);
          channel_hold_clear = value[0];
          @(negedge clk);
          channel_hold_clear = '0;
        end
        "swap": begin
          // As the sequencer does it: the open buffer toggles at the edge
          // where the one-cycle swap pulse rises.
          wait_check();
          @(posedge clk);
          tracking_strobe <= 1'b1;
          @(posedge clk);
          tracking_strobe <= 1'b0;
          open_buffer <= !open_buffer;
          buffer_swap <= 1'b1;
          @(posedge clk);
          buffer_swap <= 1'b0;
          @(negedge clk);
        end
        "strobe": begin
          wait_check();
          @(posedge clk);
          tracking_strobe <= 1'b1;
          @(posedge clk);
          tracking_strobe <= 1'b0;
          @(negedge clk);
        end
        "flags": begin
          code = $fscanf(file, "%d %h", number, expected_flags);
          expected_buffer = number[0];
        end
        "slot": begin
          code = $fscanf(file, "%d %h", slot, data);
          expected_word[slot] = data;
        end
        "end_check": begin
          check_running = 1'b1;
          fork
            check_closed_buffer();
          join_none
        end
        "done": begin
          wait_check();
          break;
        end
        default: begin
          $fatal(1, "unknown command %s", command);
        end
      endcase
    end
    $fclose(file);

    if (command != "done") begin
      $fatal(1, "vector file ended before its done line");
    end
    if (checked_words == 0) begin
      $fatal(1, "no residual word was checked");
    end
    $display("front: %0d dumps, %0d residual words checked, %0d errors, %0d cycles",
             dumps_sent, checked_words, errors, cycle);
    $display("front: %0d stalled link cycles, %0d early closes, %0d pending conflicts, %0d blocked writes, %0d held drops",
             stalled_cycles, early_closes, pending_conflicts, blocked_writes, held_drops);
    if (words_accepted != dumps_sent) begin
      $error("%0d words taken at the pins for %0d dumps sent", words_accepted, dumps_sent);
      errors++;
    end
    $display("front: %0d sums written, %0d discriminator cycles per sum",
             sums_written, disc_busy_cycles / (sums_written + 1));
    if (stalled_cycles == 0 || early_closes == 0 || pending_conflicts == 0 || blocked_writes == 0 || held_drops == 0) begin
      $error("a case of the run was not reached");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #(PERIOD * 3_000_000);
    $fatal(1, "watchdog: simulation did not finish");
  end

endmodule
