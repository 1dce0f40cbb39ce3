// Epoch sequencer. A strobe with tracking on and no work running starts the epoch's work:
// swap the residual buffers, wait for the discriminator to drain into the closed buffer, run
// the filter, then send the state beats while the NCO stage catches up after an overrun and
// the predictor (after any page switch) and the NCO stage prepare the next epoch. A strobe
// during the work is an overrun and is only counted.
module sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        epoch_strobe,
  input  logic        track_enable,
  input  logic        mbist_busy,
  input  logic        status_clear_overrun,
  input  logic        page_mark_ready,

  output logic        buffer_swap,
  output logic        tracking_strobe,
  output logic        open_buffer,
  input  logic        closed_pending,

  output logic        config_capture,
  output logic        filter_start,
  output logic [31:0] elapsed_epochs,
  output logic        closed_buffer,
  input  logic        filter_done,

  output logic        state_start,
  input  logic        state_done,

  output logic        predict_start,
  output logic        page_switch,
  input  logic        predict_done,

  output logic        catch_up_start,
  output logic        nco_start,
  input  logic        nco_done,
  input  logic        words_taken,
  output logic [31:0] correction_strobes,

  output logic        tracking,
  output logic        busy,
  output logic        overrun_sticky,
  output logic [15:0] overrun_count,
  output logic [31:0] epoch_count,
  output logic [31:0] header_epoch_count,
  output logic        page_pending,
  output logic        active_page,

  output logic        resid_request,
  output logic        filter_request,
  output logic        pred_request,
  output logic        nco_request,
  output logic        state_request
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_SETTLE,
    S_WAIT_RESULTS,
    S_FILTER,
    S_OUTPUT_WAKE,
    S_CATCH_UP,
    S_CATCH_UP_WAIT,
    S_PREDICT,
    S_PREDICT_WAIT,
    S_NCO_WAKE,
    S_NCO_WAIT,
    S_FINISH
  } step_t;

  step_t step;

  // Pin register
  logic strobe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= epoch_strobe;
    end
  end

  // Strobe qualification. MBIST starts and ends only while tracking is stopped, so its busy
  // flag is taken a cycle late, off the path into the epoch count. A strobe sampled at the
  // edge where tracking is enabled is ignored, as one while tracking is stopped, because the
  // enable resets the counts that a work start would take.
  logic mbist_busy_q;
  logic track_enable_q;
  logic enable_rise;
  logic enable_swap;
  logic strobe_live;
  logic work_start;
  logic overrun;

  assign enable_rise = track_enable && !track_enable_q;
  assign strobe_live = strobe_q && track_enable && track_enable_q && !mbist_busy_q;
  assign tracking_strobe = strobe_live;
  assign work_start = strobe_live && !busy;
  assign overrun = strobe_live && busy;

  // The swap that follows an enable waits a cycle, until the front end's clock is open
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_busy_q <= 1'b0;
      track_enable_q <= 1'b0;
      enable_swap <= 1'b0;
    end else begin
      mbist_busy_q <= mbist_busy;
      track_enable_q <= track_enable;
      enable_swap <= enable_rise;
    end
  end

  // Overrun status and elapsed epochs. The count of elapsed epochs is kept as m itself, and
  // E + m beside it, so that a work start takes both without an add. Both wrap modulo 2^32,
  // and an m of 0 stands for 2^32. Each steps in two halves to keep the carry short.
  function automatic logic [31:0] step_count(logic [31:0] value);
    return {value[15:0] == 16'hFFFF ? value[31:16] + 16'd1 : value[31:16], value[15:0] + 16'd1};
  endfunction

  logic [31:0] elapsed_next;
  logic [31:0] count_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_sticky <= 1'b0;
      overrun_count <= 16'd0;
    end else if (status_clear_overrun) begin
      overrun_sticky <= overrun;
      overrun_count <= {15'd0, overrun};
    end else if (overrun) begin
      overrun_sticky <= 1'b1;
      if (overrun_count != 16'hFFFF) begin
        overrun_count <= overrun_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed_next <= 32'd1;
      count_next <= 32'd1;
    end else if (enable_rise) begin
      elapsed_next <= 32'd1;
      count_next <= 32'd1;
    end else if (work_start || overrun) begin
      elapsed_next <= work_start ? 32'd1 : step_count(elapsed_next);
      count_next <= step_count(count_next);
    end
  end

  // Epoch count of the running work, and of the last state header for the register port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_count <= 32'd0;
      elapsed_epochs <= 32'd1;
    end else if (enable_rise) begin
      epoch_count <= 32'd0;
    end else if (work_start) begin
      epoch_count <= count_next;
      elapsed_epochs <= elapsed_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_epoch_count <= 32'd0;
    end else if (enable_rise) begin
      header_epoch_count <= 32'd0;
    end else if (state_start) begin
      header_epoch_count <= epoch_count;
    end
  end

  // Strobes that meet the running work's NCO words (k), and k of the last work, which the
  // next catch-up applies
  logic [31:0] late_strobes;
  logic        words_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_strobes <= 32'd0;
      words_done <= 1'b0;
      correction_strobes <= 32'd0;
    end else begin
      if (enable_rise || work_start) begin
        late_strobes <= 32'd0;
      end else if (strobe_live && !words_done) begin
        late_strobes <= step_count(late_strobes);
      end
      if (work_start || words_taken) begin
        words_done <= !work_start;
      end
      if (enable_rise || work_start) begin
        correction_strobes <= enable_rise ? 32'd0 : late_strobes;
      end
    end
  end

  // Enabling tracking also swaps, so that flags left from before a stop are cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_swap <= 1'b0;
      open_buffer <= 1'b0;
    end else begin
      buffer_swap <= enable_swap || work_start;
      if (enable_swap || work_start) begin
        open_buffer <= !open_buffer;
      end
    end
  end

  assign closed_buffer = !open_buffer;

  // Work steps
  logic state_sending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= S_IDLE;
      busy <= 1'b0;
    end else begin
      case (step)
        S_IDLE: begin
          if (work_start) begin
            step <= S_SETTLE;
            busy <= 1'b1;
          end
        end
        S_SETTLE: begin
          step <= S_WAIT_RESULTS;
        end
        S_WAIT_RESULTS: begin
          if (!closed_pending) begin
            step <= S_FILTER;
          end
        end
        S_FILTER: begin
          if (filter_done) begin
            step <= S_OUTPUT_WAKE;
          end
        end
        S_OUTPUT_WAKE: begin
          step <= (elapsed_epochs != 32'd1) ? S_CATCH_UP : S_PREDICT;
        end
        S_CATCH_UP: begin
          step <= S_CATCH_UP_WAIT;
        end
        S_CATCH_UP_WAIT: begin
          if (nco_done) begin
            step <= S_PREDICT;
          end
        end
        S_PREDICT: begin
          step <= S_PREDICT_WAIT;
        end
        S_PREDICT_WAIT: begin
          if (predict_done) begin
            step <= S_NCO_WAKE;
          end
        end
        S_NCO_WAKE: begin
          step <= S_NCO_WAIT;
        end
        S_NCO_WAIT: begin
          if (nco_done) begin
            step <= S_FINISH;
          end
        end
        S_FINISH: begin
          if (!state_sending) begin
            step <= S_IDLE;
            busy <= 1'b0;
          end
        end
        default: begin
          step <= S_IDLE;
          busy <= 1'b0;
        end
      endcase
    end
  end

  // Start pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_capture <= 1'b0;
      filter_start <= 1'b0;
      state_start <= 1'b0;
      predict_start <= 1'b0;
      catch_up_start <= 1'b0;
      nco_start <= 1'b0;
    end else begin
      config_capture <= step == S_SETTLE;
      filter_start <= step == S_WAIT_RESULTS && !closed_pending;
      state_start <= step == S_OUTPUT_WAKE;
      predict_start <= step == S_PREDICT;
      catch_up_start <= step == S_CATCH_UP;
      nco_start <= step == S_NCO_WAKE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_sending <= 1'b0;
    end else if (state_start) begin
      state_sending <= 1'b1;
    end else if (state_done) begin
      state_sending <= 1'b0;
    end
  end

  // Geometry page switch, between the filter's end and the predictor's start of the first
  // work that starts after the mark. It comes after the state start, so that the header
  // still shows the page the rows used.
  logic page_armed;
  logic switch_now;

  assign switch_now = step == S_PREDICT && page_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_pending <= 1'b0;
      page_armed <= 1'b0;
      active_page <= 1'b0;
      page_switch <= 1'b0;
    end else begin
      if (switch_now) begin
        page_pending <= page_mark_ready;
        page_armed <= 1'b0;
        active_page <= !active_page;
      end else if (page_mark_ready) begin
        page_pending <= 1'b1;
      end
      if (work_start) begin
        page_armed <= page_pending || page_mark_ready;
      end
      if (step == S_PREDICT) begin
        page_switch <= page_armed;
      end
    end
  end

  assign tracking = track_enable || busy;

  // A request in cycle t opens the gate from the edge at the end of cycle t + 1, so each
  // request rises at least one cycle ahead of its start pulse and falls after the done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resid_request <= 1'b0;
      filter_request <= 1'b0;
      pred_request <= 1'b0;
      nco_request <= 1'b0;
      state_request <= 1'b0;
    end else begin
      resid_request <= track_enable || busy;
      filter_request <= work_start || step == S_SETTLE || step == S_WAIT_RESULTS || (step == S_FILTER && !filter_done);
      pred_request <= work_start || (busy && step != S_FINISH && !(step == S_NCO_WAIT && nco_done));
      nco_request <= (step == S_OUTPUT_WAKE && elapsed_epochs != 32'd1) || step == S_CATCH_UP
          || (step == S_CATCH_UP_WAIT && !nco_done) || (step == S_PREDICT_WAIT && predict_done)
          || step == S_NCO_WAKE || (step == S_NCO_WAIT && !nco_done);
      state_request <= (step == S_FILTER && filter_done) || step == S_OUTPUT_WAKE || state_start || (state_sending && !state_done);
    end
  end

endmodule
