// Sequencer with unit models behind gated clocks: work order, overruns, epoch count, page
// switches, the strobes that meet the NCO words and clock requests, under random strobes,
// unit run times and register pulses
module tb_sequencer;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic        epoch_strobe;
  logic        track_enable;
  logic        mbist_busy;
  logic        status_clear_overrun;
  logic        page_mark_ready;
  logic        buffer_swap;
  logic        tracking_strobe;
  logic        open_buffer;
  logic        closed_pending;
  logic        config_capture;
  logic        filter_start;
  logic [31:0] elapsed_epochs;
  logic        closed_buffer;
  logic        filter_done;
  logic        state_start;
  logic        state_done;
  logic        predict_start;
  logic        page_switch;
  logic        predict_done;
  logic        catch_up_start;
  logic        nco_start;
  logic        nco_done;
  logic        words_taken;
  logic [31:0] correction_strobes;
  logic        tracking;
  logic        busy;
  logic        overrun_sticky;
  logic [15:0] overrun_count;
  logic [31:0] epoch_count;
  logic [31:0] header_epoch_count;
  logic        page_pending;
  logic        active_page;
  logic        resid_request;
  logic        filter_request;
  logic        pred_request;
  logic        nco_request;
  logic        state_request;

  sequencer dut (.*);

  int    errors = 0;
  int    seed;
  string fault;

  // Gate model: one enable flop, then the latch, so a request in cycle t gives edges from
  // the end of cycle t + 1. The bad run adds a second flop.
  logic [1:0] filter_enable;
  logic [1:0] pred_enable;
  logic [1:0] nco_enable;
  logic [1:0] state_enable;
  logic [1:0] front_enable;
  logic       filter_clock;
  logic       pred_clock;
  logic       nco_clock;
  logic       state_clock;
  logic       late;

  always @(posedge clk) begin
    filter_enable <= {filter_enable[0], filter_request};
    pred_enable <= {pred_enable[0], pred_request};
    nco_enable <= {nco_enable[0], nco_request};
    state_enable <= {state_enable[0], state_request};
    front_enable <= {front_enable[0], resid_request};
  end

  assign filter_clock = late ? filter_enable[1] : filter_enable[0];
  assign pred_clock = late ? pred_enable[1] : pred_enable[0];
  assign nco_clock = late ? nco_enable[1] : nco_enable[0];
  assign state_clock = late ? state_enable[1] : state_enable[0];

  // Unit models: each counts only on the edges its gate passes, and raises a one-cycle done
  int filter_left = -1;
  int state_left = -1;
  int predict_left = -1;
  int nco_left = -1;
  int filter_length;
  int nco_length;
  logic nco_sending = 1'b0;

  always @(posedge clk) begin
    if (filter_clock) begin
      filter_done <= filter_left == 0;
      filter_left <= (filter_left >= 0) ? filter_left - 1 : -1;
      if (filter_start) begin
        filter_left <= filter_length;
        if (!pred_clock) begin
          $error("filter started while the predictor, which serves its rows, has no clock");
          errors++;
        end
      end
    end
    if (state_clock) begin
      state_done <= state_left == 0;
      state_left <= (state_left >= 0) ? state_left - 1 : -1;
      if (state_start) begin
        state_left <= $urandom_range(8, 400);
      end
    end
    if (pred_clock) begin
      predict_done <= predict_left == 0;
      predict_left <= (predict_left >= 0) ? predict_left - 1 : -1;
      if (predict_start) begin
        predict_left <= $urandom_range(50, 300);
      end
    end
    words_taken <= nco_clock && nco_sending && nco_left == 5;
    if (nco_clock) begin
      nco_done <= nco_left == 0;
      nco_left <= (nco_left >= 0) ? nco_left - 1 : -1;
      if (catch_up_start) begin
        nco_left <= $urandom_range(20, 400);
        nco_sending <= 1'b0;
      end
      if (nco_start) begin
        nco_left <= nco_length;
        nco_sending <= 1'b1;
        if (!pred_clock) begin
          $error("NCO stage started while the predictor, which serves its reads, has no clock");
          errors++;
        end
      end
    end
  end

  // A start pulse is only seen on a passed edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (filter_start && !filter_clock) begin
        $error("filter start with the filter clock off");
        errors++;
      end
      if (state_start && !state_clock) begin
        $error("state start with the state output clock off");
        errors++;
      end
      if (predict_start && !pred_clock) begin
        $error("predict start with the predictor clock off");
        errors++;
      end
      if ((nco_start || catch_up_start) && !nco_clock) begin
        $error("NCO start with the NCO stage clock off");
        errors++;
      end
      if (buffer_swap && !(late ? front_enable[1] : front_enable[0])) begin
        $error("buffer swap with the front-end clock off");
        errors++;
      end
      if (config_capture && !pred_clock) begin
        $error("configuration capture with the predictor clock off");
        errors++;
      end
    end
  end

  // Discriminator drain after each swap
  int drain_left = 0;

  always @(posedge clk) begin
    if (buffer_swap) begin
      drain_left <= $urandom_range(0, 30);
    end else if (drain_left > 0) begin
      drain_left <= drain_left - 1;
    end
  end

  assign closed_pending = drain_left > 0;

  // Expected status, from the pins alone
  logic        strobe_seen;
  logic        enable_seen;
  logic [15:0] expected_missed;
  logic [15:0] expected_overruns;
  logic        expected_sticky;
  logic [31:0] expected_epoch;
  logic        expected_open;
  logic        expected_page;
  logic        expected_pending;
  logic        expected_armed;
  int          works_started;
  int          overruns_seen;
  int          switches_seen;
  int          phase;
  logic [15:0] expected_missed_at_start;
  logic        tracking_before;
  logic [31:0] expected_header;
  logic        enable_swap_due;
  logic        live;
  logic        expected_words_done;
  logic [31:0] expected_late;
  logic [31:0] expected_correction;
  logic        caught_up;

  // A strobe sampled at the edge where tracking is enabled is ignored. The bad run takes it.
  assign live = strobe_seen && track_enable && (enable_seen || fault == "enable_strobe") && !mbist_busy;

  // Order of one work: 0 idle, 1 waiting for the filter, 2 filter, 3 outputs, 4 NCO
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_seen <= 1'b0;
      enable_seen <= 1'b0;
      tracking_before <= 1'b0;
      expected_missed_at_start <= 16'd1;
      expected_header <= 32'd0;
      enable_swap_due <= 1'b0;
      expected_missed <= 16'd0;
      expected_overruns <= 16'd0;
      expected_sticky <= 1'b0;
      expected_epoch <= 32'd0;
      expected_open <= 1'b0;
      expected_page <= 1'b0;
      expected_pending <= 1'b0;
      expected_armed <= 1'b0;
      expected_words_done <= 1'b0;
      expected_late <= 32'd0;
      expected_correction <= 32'd0;
      caught_up <= 1'b0;
      phase <= 0;
    end else begin
      strobe_seen <= epoch_strobe;
      enable_seen <= track_enable;

      tracking_before <= tracking;
      if (state_start) begin
        expected_header <= epoch_count;
      end else if (track_enable && !enable_seen) begin
        expected_header <= 32'd0;
      enable_swap_due <= 1'b0;
      end
      if (live && !busy) begin
        expected_missed_at_start <= expected_missed + 16'd1;
      end

      // Strobes that meet the NCO words, and those of the last work
      if (live && !busy) begin
        expected_late <= 32'd0;
        expected_words_done <= 1'b0;
        expected_correction <= expected_late;
      end else begin
        if (track_enable && !enable_seen) begin
          expected_late <= 32'd0;
          expected_correction <= 32'd0;
        end else if (live && !expected_words_done) begin
          expected_late <= expected_late + 32'd1;
        end
        if (words_taken) begin
          expected_words_done <= 1'b1;
        end
      end

      if (live) begin
        if (busy) begin
          expected_missed <= expected_missed + 16'd1;
          expected_overruns <= (expected_overruns == 16'hFFFF) ? 16'hFFFF : expected_overruns + 16'd1;
          expected_sticky <= 1'b1;
          overruns_seen++;
        end else begin
          expected_epoch <= expected_epoch + 32'd1 + expected_missed;
          expected_missed <= 16'd0;
          expected_open <= !expected_open;
          expected_armed <= expected_pending || page_mark_ready;
          works_started++;
          phase <= 1;
        end
      end else if (track_enable && !enable_seen) begin
        expected_epoch <= 32'd0;
        expected_missed <= 16'd0;
      end
      enable_swap_due <= track_enable && !enable_seen;
      if (enable_swap_due && !(live && !busy)) begin
        expected_open <= !expected_open;
      end
      if (status_clear_overrun) begin
        expected_sticky <= live && busy;
        expected_overruns <= {15'd0, live && busy};
      end

      if (page_mark_ready) begin
        expected_pending <= 1'b1;
      end

      case (phase)
        1: begin
          if (filter_start) begin
            if (closed_pending) begin
              $error("filter started while results for the closed buffer were pending");
              errors++;
            end
            if (elapsed_epochs !== expected_missed_at_start) begin
              $error("elapsed epochs %0d, expected %0d", elapsed_epochs, expected_missed_at_start);
              errors++;
            end
            phase <= 2;
          end
          if (state_start || predict_start || nco_start || catch_up_start) begin
            $error("output started before the filter");
            errors++;
          end
        end
        2: begin
          if (state_start || predict_start || nco_start || catch_up_start) begin
            $error("output started during the filter");
            errors++;
          end
          if (active_page !== expected_page) begin
            $error("page switched during the filter");
            errors++;
          end
          if (filter_done) begin
            phase <= 3;
          end
        end
        3: begin
          if (nco_start) begin
            $error("NCO stage started before the prediction");
            errors++;
          end
          if (catch_up_start) begin
            if (elapsed_epochs == 32'd1 || caught_up) begin
              $error("catch-up started with m = %0d, %0d before", elapsed_epochs, caught_up);
              errors++;
            end
            if (correction_strobes !== expected_correction) begin
              $error("catch-up with k = %0d, expected %0d", correction_strobes, expected_correction);
              errors++;
            end
            caught_up <= 1'b1;
          end
          if (predict_start) begin
            if (elapsed_epochs != 32'd1 && !caught_up) begin
              $error("prediction started with m = %0d and no catch-up", elapsed_epochs);
              errors++;
            end
            caught_up <= 1'b0;
            if (page_switch !== expected_armed || active_page !== (expected_page ^ expected_armed)) begin
              $error("page switch %0d with page %0d, expected %0d from page %0d", page_switch, active_page, expected_armed, expected_page);
              errors++;
            end
            if (expected_armed) begin
              switches_seen++;
              expected_pending <= 1'b0;
            end
            expected_page <= expected_page ^ expected_armed;
            expected_armed <= 1'b0;
            phase <= 4;
          end
        end
        4: begin
          if (catch_up_start) begin
            $error("catch-up started after the prediction");
            errors++;
          end
          if (!busy) begin
            phase <= 0;
          end
        end
        default: begin
          if (filter_start || state_start || predict_start || nco_start || catch_up_start) begin
            $error("unit started with no work");
            errors++;
          end
        end
      endcase
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (epoch_count !== expected_epoch || overrun_count !== expected_overruns || overrun_sticky !== expected_sticky
          || open_buffer !== expected_open || closed_buffer !== !expected_open) begin
        $error("status: epoch %0d/%0d overruns %0d/%0d sticky %0d/%0d open %0d/%0d", epoch_count, expected_epoch,
               overrun_count, expected_overruns, overrun_sticky, expected_sticky, open_buffer, expected_open);
        errors++;
      end
      if (phase != 3 && (active_page !== expected_page || page_pending !== expected_pending)) begin
        $error("page %0d/%0d pending %0d/%0d", active_page, expected_page, page_pending, expected_pending);
        errors++;
      end
      if (correction_strobes !== expected_correction) begin
        $error("k of the last work %0d, expected %0d", correction_strobes, expected_correction);
        errors++;
      end
      if (header_epoch_count !== expected_header) begin
        $error("header epoch count %0d, expected %0d", header_epoch_count, expected_header);
        errors++;
      end
      if (tracking !== (track_enable || busy)) begin
        $error("tracking status");
        errors++;
      end
      if (resid_request !== tracking_before) begin
        $error("residual buffer clock request does not follow tracking");
        errors++;
      end
      if (!busy && (filter_request || pred_request || nco_request || state_request)) begin
        $error("a unit clock is requested with no work");
        errors++;
      end
    end
  end

  // Swap pulses: one per work start and one per tracking enable
  int swaps;

  always @(posedge clk) begin
    if (buffer_swap) begin
      swaps++;
    end
  end

  // Stimulus
  int enables;
  int late_works;

  always @(posedge clk) begin
    if (catch_up_start && correction_strobes != 32'd0) begin
      late_works++;
    end
  end

  task automatic strobe();
    @(negedge clk);
    epoch_strobe = 1'b1;
    @(negedge clk);
    epoch_strobe = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end
    void'($urandom(seed));
    late = fault == "late_request";
    epoch_strobe = 1'b0;
    track_enable = 1'b0;
    mbist_busy = 1'b0;
    status_clear_overrun = 1'b0;
    page_mark_ready = 1'b0;
    works_started = 0;
    late_works = 0;
    overruns_seen = 0;
    switches_seen = 0;
    swaps = 0;
    enables = 0;
    filter_length = 100;
    nco_length = 100;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Strobes while stopped and while MBIST runs are ignored; a mark while stopped waits for the first work
    strobe();
    repeat (10) @(negedge clk);
    page_mark_ready = 1'b1;
    @(negedge clk);
    page_mark_ready = 1'b0;
    repeat (5) @(negedge clk);
    mbist_busy = 1'b1;
    track_enable = 1'b1;
    enables++;
    repeat (5) @(negedge clk);
    strobe();
    repeat (5) @(negedge clk);
    mbist_busy = 1'b0;

    // Random epochs: mostly spaced beyond the work, some early, marks and clears at random
    for (int epoch = 0; epoch < 300; epoch++) begin
      int spacing;
      filter_length = $urandom_range(20, 600);
      nco_length = (epoch % 17 == 5) ? 3000 : $urandom_range(10, 300);
      spacing = (epoch % 7 == 3) ? $urandom_range(1, 400) : $urandom_range(1200, 2000);
      strobe();
      for (int cycle = 0; cycle < spacing; cycle++) begin
        @(negedge clk);
        page_mark_ready = phase != 3 && ($urandom_range(1999) < 1);
        status_clear_overrun = ($urandom_range(999) < 1);
      end
      page_mark_ready = 1'b0;
      status_clear_overrun = 1'b0;
      if (epoch == 150) begin
        // Stop tracking in mid-work, then start again
        track_enable = 1'b0;
        repeat (3000) @(negedge clk);
        track_enable = 1'b1;
        enables++;
      end
      if (epoch == 100 || epoch == 220) begin
        // Stop, then enable at the edge that samples a strobe, as a register write would
        track_enable = 1'b0;
        repeat (3000) @(negedge clk);
        epoch_strobe = 1'b1;
        @(posedge clk);
        track_enable <= 1'b1;
        enables++;
        @(negedge clk);
        epoch_strobe = 1'b0;
        repeat (100) @(negedge clk);
      end
    end
    track_enable = 1'b0;
    repeat (5000) @(negedge clk);

    if (works_started < 200 || overruns_seen < 20 || switches_seen < 5 || late_works < 3) begin
      $error("weak run: %0d works, %0d overruns, %0d page switches, %0d catch-ups with k > 0", works_started,
             overruns_seen, switches_seen, late_works);
      errors++;
    end
    if (swaps != works_started + enables) begin
      $error("%0d swaps for %0d works and %0d enables", swaps, works_started, enables);
      errors++;
    end
    if (busy || filter_request || pred_request || nco_request || state_request) begin
      $error("work or clock requests left after tracking stopped");
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS tb_sequencer: %0d works, %0d overruns, %0d page switches", works_started, overruns_seen, switches_seen);
    end else begin
      $fatal(1, "UNIT FAIL tb_sequencer: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "UNIT FAIL tb_sequencer: watchdog");
  end

endmodule
