// Filter engine: the time update over m epochs, then one sequential scalar update per
// flagged residual slot, on LANES multiply lanes that share the vector registers and
// the reciprocal. Each cycle the control plans one operation per lane, taking the first
// class in the order Newton, K, P, S, P h of the row states, dx, nu, other P h whose
// next operation is ready. The next update starts when every operation of the current
// one is planned and its results have landed, and the row of the next slot is fetched
// while the current update runs. After the last update x += dx on lane 0, and done
// pulses once x is written.
module filter_engine
  import attitude_pkg::*;
  import filter_pkg::*;
  import filter_tables::*;
(
  input  logic                   clk,
  input  logic [LANES-1:0]       lane_clk,
  input  logic                   rst_n,
  input  logic                   mbist_busy,

  input  logic                   start,
  input  logic [31:0]            elapsed_epochs,
  input  logic                   closed_buffer,
  output logic                   done,
  output logic [8:0]             update_count,

  input  logic                   config_capture,
  input  logic [31:0]            epoch_seconds,
  input  logic [13:0][31:0]      process_noise,

  output logic                   resid_rd_en,
  output logic                   resid_rd_buffer,
  output logic [7:0]             resid_rd_slot,
  input  logic [63:0]            resid_rd_data,
  output logic                   flag_buffer,
  input  logic [255:0]           flags,

  output logic                   row_req,
  output logic [7:0]             row_slot,
  input  logic                   row_valid,
  input  logic [6:0][31:0]       row_h,

  input  logic                   state_wr_en,
  input  logic [3:0]             state_wr_index,
  input  logic [31:0]            state_wr_data,
  output logic [13:0][31:0]      state,

  output logic [LANES-1:0]       lane_active,

  input  logic                   win_valid,
  input  logic                   win_write,
  input  logic [3:0]             win_macro,
  input  logic [7:0]             win_addr,
  input  logic [63:0]            win_wdata,
  output logic [63:0]            win_rdata,
  output logic                   win_done,

  input  logic                   bist_en,
  input  logic                   bist_men,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_wdata_bit,
  input  logic                   bist_checker,
  input  logic                   bist_port_b,
  input  logic                   bist_compare,
  input  logic                   bist_clear,
  output logic [LANES-1:0]       bist_fail,
  output logic [LANES-1:0][7:0]  bist_fail_addr,
  output logic [LANES-1:0]       bist_fail_port_b
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_TIME,
    PHASE_UPDATE,
    PHASE_FINAL
  } phase_t;

  typedef enum logic [3:0] {
    CLASS_NONE,
    CLASS_NEWTON,
    CLASS_K,
    CLASS_P,
    CLASS_S,
    CLASS_HEAD,
    CLASS_DX,
    CLASS_NU,
    CLASS_REST,
    CLASS_DT,
    CLASS_DT2,
    CLASS_TIME,
    CLASS_CORRECT
  } class_t;

  localparam int NEWTON_LANE = LANES - 1;

  // Start, taken only while MBIST is idle
  logic start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start && !mbist_busy;
    end
  end

  // Control state
  phase_t      phase_q;
  logic        update_active_q;
  logic        antenna_zero_q;
  logic        applied_before_q;
  logic        decided_q;
  logic        skip_q;
  logic [2:0]  newton_step_q;
  logic        dt_planned_q;
  logic        dt2_planned_q;
  logic [13:0] gain_ready_q;
  logic [3:0]  correct_ptr_q;
  logic        begin_q;
  logic        clear_q;
  logic        hold_q;
  logic        any_correct;

  // Cycles since the last operation of each kind, saturating at 15
  logic [3:0] since_head_q;
  logic [3:0] since_rest_q;
  logic [3:0] since_s_q;
  logic [3:0] since_dx_q;
  logic [3:0] since_nu_q;
  logic [3:0] since_sum_q;
  logic [3:0] since_newton_q;
  logic [3:0] since_dt_q;
  logic [3:0] since_dt2_q;
  logic [3:0] since_correct_q;

  // Lane queues
  logic [6:0] head_ptr_q [LANES];
  logic [6:0] rest_ptr_q [LANES];
  logic [2:0] s_ptr_q [LANES];
  logic [2:0] nu_ptr_q [LANES];
  logic [3:0] dx_ptr_q [LANES];
  logic [3:0] k_ptr_q [LANES];
  logic [6:0] p_ptr_q [LANES];
  logic [8:0] time_ptr_q [LANES];

  logic [LANES-1:0] head_empty;
  logic [LANES-1:0] rest_empty;
  logic [LANES-1:0] s_empty;
  logic [LANES-1:0] nu_empty;
  logic [LANES-1:0] dx_empty;
  logic [LANES-1:0] k_empty;
  logic [LANES-1:0] p_empty;
  logic [LANES-1:0] time_empty;
  class_t           choice [LANES];
  filter_plan_t     plan [LANES];

  // Readiness from the registered state
  logic variance_positive;
  logic decide;
  logic s_ready;
  logic nu_ready;
  logic y_ready;
  logic k_ready;
  logic newton_ready;
  logic fill_empty;
  logic apply_empty;
  logic update_finished;
  logic time_finished;
  logic correct_ready;
  logic final_finished;
  logic signed [31:0] variance;

  assign variance_positive = variance > 32'sd0;
  assign decide = phase_q == PHASE_UPDATE && update_active_q && !decided_q && &s_empty && since_s_q >= 4'd10;
  assign s_ready = &head_empty && since_head_q >= 4'd7;
  assign nu_ready = &dx_empty && since_dx_q >= 4'd6;
  assign y_ready = newton_step_q == 3'd4 && since_newton_q >= 4'd6;
  assign k_ready = y_ready && &rest_empty && since_rest_q >= 4'd7;
  assign newton_ready = (newton_step_q == 3'd0 && decide && variance_positive)
                     || (newton_step_q != 3'd0 && newton_step_q != 3'd4 && since_newton_q >= 4'd5);
  assign fill_empty = &head_empty && &rest_empty && &s_empty && &nu_empty && &dx_empty;
  assign apply_empty = &k_empty && &p_empty && newton_step_q == 3'd4;
  assign update_finished = update_active_q && fill_empty && decided_q && (skip_q || apply_empty)
                        && since_sum_q >= 4'd7 && since_nu_q >= 4'd8;
  assign time_finished = phase_q == PHASE_TIME && &time_empty;
  assign correct_ready = phase_q == PHASE_FINAL && &dx_empty && since_dx_q >= 4'd6 && correct_ptr_q != 4'd14;
  assign final_finished = phase_q == PHASE_FINAL && correct_ptr_q == 4'd14 && since_correct_q >= 4'd7;

  // Slot scan, one slot per cycle, holding the next flagged slot until its row is requested
  logic [8:0] scan_q;
  logic       next_valid_q;
  logic [7:0] next_slot_q;
  logic       row_pending_q;
  logic       row_loaded_q;
  logic       residual_loaded_q;
  logic       loaded_zero_q;
  logic [1:0] residual_wait_q;
  logic       request;
  logic       h_free;
  logic       scan_done;
  logic       next_update;
  logic       to_final;

  assign h_free = !update_active_q || (&head_empty && &rest_empty && &s_empty && &nu_empty);
  assign request = phase_q inside {PHASE_TIME, PHASE_UPDATE} && next_valid_q && !row_pending_q && !row_loaded_q && h_free;
  assign scan_done = scan_q[8];
  assign next_update = (time_finished || (phase_q == PHASE_UPDATE && (update_finished || !update_active_q)))
                    && row_loaded_q && residual_loaded_q;
  assign to_final = (time_finished || (phase_q == PHASE_UPDATE && (update_finished || !update_active_q)))
                 && scan_done && !next_valid_q && !row_pending_q && !row_loaded_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_q <= 9'h100;
      next_valid_q <= 1'b0;
      next_slot_q <= '0;
    end else if (start_q) begin
      scan_q <= '0;
      next_valid_q <= 1'b0;
    end else begin
      if (!scan_done && (!next_valid_q || request)) begin
        scan_q <= scan_q + 9'd1;
        next_valid_q <= flags[scan_q[7:0]];
        if (flags[scan_q[7:0]]) begin
          next_slot_q <= scan_q[7:0];
        end
      end else if (request) begin
        next_valid_q <= 1'b0;
      end
    end
  end

  // Row and residual of the next slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pending_q <= 1'b0;
      row_loaded_q <= 1'b0;
      residual_loaded_q <= 1'b0;
      residual_wait_q <= '0;
      loaded_zero_q <= 1'b0;
      row_req <= 1'b0;
      row_slot <= '0;
      resid_rd_en <= 1'b0;
      resid_rd_slot <= '0;
    end else begin
      row_req <= request;
      resid_rd_en <= request;
      residual_wait_q <= {residual_wait_q[0], resid_rd_en};
      if (request) begin
        row_slot <= next_slot_q;
        resid_rd_slot <= next_slot_q;
        loaded_zero_q <= next_slot_q[7:6] == 2'd0;
        row_pending_q <= 1'b1;
      end else if (row_valid && row_pending_q) begin
        row_pending_q <= 1'b0;
        row_loaded_q <= 1'b1;
      end else if (next_update) begin
        row_loaded_q <= 1'b0;
      end
      if (residual_wait_q[1]) begin
        residual_loaded_q <= 1'b1;
      end else if (next_update) begin
        residual_loaded_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resid_rd_buffer <= 1'b0;
      flag_buffer <= 1'b0;
    end else begin
      resid_rd_buffer <= closed_buffer;
      flag_buffer <= closed_buffer;
    end
  end

  // Phases and the decision on each update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= PHASE_IDLE;
      update_active_q <= 1'b0;
      antenna_zero_q <= 1'b0;
      applied_before_q <= 1'b0;
      decided_q <= 1'b0;
      skip_q <= 1'b0;
      hold_q <= 1'b0;
      correct_ptr_q <= '0;
      update_count <= '0;
      done <= 1'b0;
      begin_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      done <= 1'b0;
      begin_q <= next_update || to_final;
      clear_q <= begin_q;

      if (start_q) begin
        phase_q <= PHASE_TIME;
        update_active_q <= 1'b0;
        update_count <= '0;
      end else if (next_update) begin
        phase_q <= PHASE_UPDATE;
        update_active_q <= 1'b1;
        antenna_zero_q <= loaded_zero_q;
        applied_before_q <= update_active_q && decided_q && !skip_q;
        decided_q <= 1'b0;
        skip_q <= 1'b0;
        hold_q <= 1'b0;
      end else if (to_final) begin
        phase_q <= PHASE_FINAL;
        update_active_q <= 1'b0;
        applied_before_q <= update_active_q && decided_q && !skip_q;
        hold_q <= 1'b0;
        correct_ptr_q <= '0;
      end else if (final_finished) begin
        phase_q <= PHASE_IDLE;
        done <= 1'b1;
      end else if (any_correct) begin
        correct_ptr_q <= correct_ptr_q + 4'd1;
      end

      if (decide) begin
        decided_q <= 1'b1;
        if (variance_positive) begin
          hold_q <= 1'b1;
          update_count <= update_count + 9'd1;
        end else begin
          skip_q <= 1'b1;
        end
      end
    end
  end

  // Age counters
  function automatic logic [3:0] age(logic [3:0] value, logic planned);
    if (planned) begin
      return 4'd1;
    end
    return value == 4'd15 ? value : value + 4'd1;
  endfunction

  logic any_head;
  logic any_rest;
  logic any_s;
  logic any_dx;
  logic any_nu;

  always_comb begin
    any_head = 1'b0;
    any_rest = 1'b0;
    any_s = 1'b0;
    any_dx = 1'b0;
    any_nu = 1'b0;
    any_correct = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      any_head |= choice[l] == CLASS_HEAD;
      any_rest |= choice[l] == CLASS_REST;
      any_s |= choice[l] == CLASS_S;
      any_dx |= choice[l] == CLASS_DX;
      any_nu |= choice[l] == CLASS_NU;
      any_correct |= choice[l] == CLASS_CORRECT;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_head_q <= 4'd15;
      since_rest_q <= 4'd15;
      since_s_q <= 4'd15;
      since_dx_q <= 4'd15;
      since_nu_q <= 4'd15;
      since_sum_q <= 4'd15;
      since_newton_q <= 4'd15;
      since_dt_q <= 4'd15;
      since_dt2_q <= 4'd15;
      since_correct_q <= 4'd15;
      newton_step_q <= '0;
      dt_planned_q <= 1'b0;
      dt2_planned_q <= 1'b0;
    end else if (start_q || next_update || to_final) begin
      since_head_q <= 4'd15;
      since_rest_q <= 4'd15;
      since_s_q <= 4'd15;
      since_dx_q <= 4'd15;
      since_nu_q <= 4'd15;
      since_sum_q <= 4'd15;
      since_newton_q <= 4'd15;
      newton_step_q <= '0;
      if (start_q) begin
        since_dt_q <= 4'd15;
        since_dt2_q <= 4'd15;
        dt_planned_q <= 1'b0;
        dt2_planned_q <= 1'b0;
      end
    end else begin
      since_head_q <= age(since_head_q, any_head);
      since_rest_q <= age(since_rest_q, any_rest);
      since_s_q <= age(since_s_q, any_s);
      since_dx_q <= age(since_dx_q, any_dx);
      since_nu_q <= age(since_nu_q, any_nu);
      since_sum_q <= age(since_sum_q, any_head || any_rest || any_s || any_nu);
      since_newton_q <= age(since_newton_q, choice[NEWTON_LANE] == CLASS_NEWTON);
      since_dt_q <= age(since_dt_q, choice[0] == CLASS_DT);
      since_dt2_q <= age(since_dt2_q, choice[0] == CLASS_DT2);
      since_correct_q <= age(since_correct_q, any_correct);
      if (choice[NEWTON_LANE] == CLASS_NEWTON) begin
        newton_step_q <= newton_step_q + 3'd1;
      end
      if (choice[0] == CLASS_DT) begin
        dt_planned_q <= 1'b1;
      end
      if (choice[0] == CLASS_DT2) begin
        dt2_planned_q <= 1'b1;
      end
    end
  end

  // Final x += dx, one state per cycle on the lane that holds its dx
  logic [3:0] correct_items [14];
  logic [3:0] correct_item;
  int         correct_lane;

  for (genvar k = 0; k < 14; k++) begin : g_correct
    assign correct_items[k] = 4'(correct_state(LANES, k));
  end

  assign correct_item = correct_items[correct_ptr_q];

  always_comb begin
    correct_lane = 0;
    for (int k = 0; k < 14; k++) begin
      if (correct_ptr_q == 4'(k)) begin
        correct_lane = dx_lane(LANES, correct_state(LANES, k));
      end
    end
  end

  // Gains become readable six cycles after their product is planned
  logic [13:0] gain_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_ready_q <= '0;
    end else if (next_update) begin
      gain_ready_q <= '0;
    end else begin
      gain_ready_q <= gain_ready_q | gain_set;
    end
  end

  // Per-lane queues and the choice of each cycle
  logic [13:0] lane_gain_set [LANES];

  always_comb begin
    gain_set = '0;
    for (int l = 0; l < LANES; l++) begin
      gain_set |= lane_gain_set[l];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_plan
    localparam int HEAD_7 = pht_count(LANES, l, 1'b0, 1'b1);
    localparam int HEAD_4 = pht_count(LANES, l, 1'b1, 1'b1);
    localparam int REST_7 = pht_count(LANES, l, 1'b0, 1'b0);
    localparam int REST_4 = pht_count(LANES, l, 1'b1, 1'b0);
    localparam int BANK = bank_size(LANES, l);
    localparam int X_ITEMS = l == 0 ? 7 : 0;
    localparam int TIME_ITEMS = X_ITEMS + term_count(LANES, l);
    localparam int S_7 = dealt_count(7, LANES, l);
    localparam int S_4 = dealt_count(4, LANES, l);
    localparam int NU_7 = nu_count(LANES, l, 1'b0);
    localparam int NU_4 = nu_count(LANES, l, 1'b1);
    localparam int DX_ITEMS = dx_count(LANES, l);
    localparam int K_ITEMS = dealt_count(14, LANES, l);

    // Operation lists
    logic [14:0] head_7 [HEAD_7];
    logic [14:0] head_4 [HEAD_4];
    logic [14:0] rest_7 [REST_7];
    logic [14:0] rest_4 [REST_4];
    logic [14:0] cov [BANK];
    logic [13:0] terms [TIME_ITEMS - X_ITEMS];

    for (genvar k = 0; k < HEAD_7; k++) begin : g_head_7
      assign head_7[k] = pht_item(LANES, l, 1'b0, 1'b1, k);
    end
    for (genvar k = 0; k < HEAD_4; k++) begin : g_head_4
      assign head_4[k] = pht_item(LANES, l, 1'b1, 1'b1, k);
    end
    for (genvar k = 0; k < REST_7; k++) begin : g_rest_7
      assign rest_7[k] = pht_item(LANES, l, 1'b0, 1'b0, k);
    end
    for (genvar k = 0; k < REST_4; k++) begin : g_rest_4
      assign rest_4[k] = pht_item(LANES, l, 1'b1, 1'b0, k);
    end
    for (genvar k = 0; k < BANK; k++) begin : g_cov
      assign cov[k] = cov_item(LANES, l, k);
    end
    for (genvar k = 0; k < TIME_ITEMS - X_ITEMS; k++) begin : g_terms
      assign terms[k] = term_item(LANES, l, k);
    end

    // dx and nu operations of this lane
    logic [3:0] dx_items [DX_ITEMS];
    logic [2:0] nu_7 [NU_7];
    logic [2:0] nu_4 [NU_4 > 0 ? NU_4 : 1];
    logic [3:0] dx_item;
    logic [2:0] nu_item;

    for (genvar k = 0; k < DX_ITEMS; k++) begin : g_dx
      assign dx_items[k] = 4'(dx_state(LANES, l, k));
    end
    for (genvar k = 0; k < NU_7; k++) begin : g_nu_7
      assign nu_7[k] = 3'(nu_index(LANES, l, 1'b0, k));
    end
    for (genvar k = 0; k < (NU_4 > 0 ? NU_4 : 1); k++) begin : g_nu_4
      assign nu_4[k] = 3'(nu_index(LANES, l, 1'b1, k));
    end

    assign dx_item = dx_items[$clog2(DX_ITEMS)'(dx_ptr_q[l])];
    assign nu_item = antenna_zero_q ? nu_4[$clog2(NU_4 > 1 ? NU_4 : 2)'(nu_ptr_q[l])] : nu_7[$clog2(NU_7)'(nu_ptr_q[l])];

    logic [3:0] p_row_q;
    logic [3:0] p_row_next;

    // Whether items are left in each queue, kept in registers beside the
    // pointers so that the compares stay out of the choice
    logic head_left_q;
    logic rest_left_q;
    logic s_left_q;
    logic nu_left_q;
    logic dx_left_q;
    logic k_left_q;
    logic p_left_q;

    // Queue heads
    logic [14:0] head_item;
    logic [14:0] rest_item;
    logic [14:0] cov_head;
    logic [13:0] term_head;
    logic [2:0]  row_base;

    logic [8:0] term_index;
    assign term_index = time_ptr_q[l] - 9'(X_ITEMS);

    assign head_item = antenna_zero_q ? head_4[$clog2(HEAD_4)'(head_ptr_q[l])] : head_7[$clog2(HEAD_7)'(head_ptr_q[l])];
    assign rest_item = antenna_zero_q ? rest_4[$clog2(REST_4)'(rest_ptr_q[l])] : rest_7[$clog2(REST_7)'(rest_ptr_q[l])];
    assign cov_head = cov[$clog2(BANK)'(p_ptr_q[l])];
    assign term_head = terms[$clog2(TIME_ITEMS - X_ITEMS)'(term_index)];
    assign row_base = antenna_zero_q ? 3'd3 : 3'd0;

    assign head_empty[l] = !update_active_q || !head_left_q;
    assign rest_empty[l] = !update_active_q || !rest_left_q;
    assign s_empty[l] = !update_active_q || !s_left_q;
    assign nu_empty[l] = !update_active_q || !nu_left_q;
    assign dx_empty[l] = !applied_before_q || !dx_left_q || !(phase_q == PHASE_FINAL || update_active_q);
    assign k_empty[l] = !update_active_q || skip_q || !k_left_q;
    assign p_empty[l] = !update_active_q || skip_q || !p_left_q;
    assign time_empty[l] = time_ptr_q[l] == 9'(TIME_ITEMS);

    // Choice in priority order
    always_comb begin
      choice[l] = CLASS_NONE;
      if (phase_q == PHASE_TIME) begin
        if (l == 0 && !dt_planned_q) begin
          choice[l] = CLASS_DT;
        end else if (l == 0 && !dt2_planned_q && since_dt_q >= 4'd6) begin
          choice[l] = CLASS_DT2;
        end else if (dt2_planned_q && since_dt2_q >= 4'd6 && !time_empty[l]) begin
          choice[l] = CLASS_TIME;
        end
      end else if (phase_q == PHASE_FINAL) begin
        if (!dx_empty[l]) begin
          choice[l] = CLASS_DX;
        end else if (correct_ready && correct_lane == l) begin
          choice[l] = CLASS_CORRECT;
        end
      end else if (phase_q == PHASE_UPDATE && update_active_q) begin
        if (l == NEWTON_LANE && newton_ready) begin
          choice[l] = CLASS_NEWTON;
        end else if (!k_empty[l] && k_ready) begin
          choice[l] = CLASS_K;
        end else if (!p_empty[l] && gain_ready_q[p_row_q]) begin
          choice[l] = CLASS_P;
        end else if (!s_empty[l] && s_ready) begin
          choice[l] = CLASS_S;
        end else if (!head_empty[l]) begin
          choice[l] = CLASS_HEAD;
        end else if (!dx_empty[l]) begin
          choice[l] = CLASS_DX;
        end else if (!nu_empty[l] && nu_ready) begin
          choice[l] = CLASS_NU;
        end else if (!rest_empty[l]) begin
          choice[l] = CLASS_REST;
        end
      end
    end

    // The planned operation
    always_comb begin
      plan[l] = '0;
      plan[l].op = OP_NONE;
      case (choice[l])
        CLASS_NEWTON: begin
          plan[l].op = OP_NEWTON;
          plan[l].step = newton_step_q[1:0];
          plan[l].row = 4'(newton_step_q[1:0]);
        end
        CLASS_K: begin
          plan[l].op = OP_K;
          plan[l].row = 4'(gain_state(l + int'(k_ptr_q[l]) * LANES));
        end
        CLASS_P: begin
          plan[l].op = OP_P;
          plan[l].address = cov_head[14:8];
          plan[l].row = cov_head[7:4];
          plan[l].column = cov_head[3:0];
        end
        CLASS_S: begin
          plan[l].op = OP_S;
          plan[l].column = 4'(row_base + 3'(l) + 3'(s_ptr_q[l] * 3'(LANES)));
        end
        CLASS_HEAD: begin
          plan[l].op = OP_PHT;
          plan[l].address = head_item[13:7];
          plan[l].column = 4'(head_item[6:4]);
          plan[l].row = head_item[3:0];
          plan[l].last = head_item[14];
        end
        CLASS_DX: begin
          plan[l].op = OP_DX;
          plan[l].row = dx_item;
          plan[l].address = DX_BASE + 7'(dx_item);
        end
        CLASS_NU: begin
          plan[l].op = OP_NU;
          plan[l].column = 4'(nu_item);
          plan[l].row = 4'(row_state(int'(nu_item)));
          plan[l].address = DX_BASE + 7'(row_state(int'(nu_item)));
        end
        CLASS_REST: begin
          plan[l].op = OP_PHT;
          plan[l].address = rest_item[13:7];
          plan[l].column = 4'(rest_item[6:4]);
          plan[l].row = rest_item[3:0];
          plan[l].last = rest_item[14];
        end
        CLASS_CORRECT: begin
          plan[l].op = OP_CORRECT;
          plan[l].row = correct_item;
          plan[l].address = DX_BASE + 7'(correct_item);
        end
        CLASS_DT: begin
          plan[l].op = OP_DT;
        end
        CLASS_DT2: begin
          plan[l].op = OP_DT2;
        end
        CLASS_TIME: begin
          if (l == 0 && time_ptr_q[l] < 9'd7) begin
            plan[l].op = OP_X;
            plan[l].row = 4'(pair_level(int'(time_ptr_q[l])));
          end else begin
            case (term_head[13:12])
              2'd0: plan[l].op = OP_TU_ONE;
              2'd1: plan[l].op = OP_TU_DT;
              2'd2: plan[l].op = OP_TU_DT2;
              default: plan[l].op = OP_TU_NOISE;
            endcase
            plan[l].address = term_head[11:5];
            plan[l].row = term_head[4:1];
            plan[l].last = term_head[0];
          end
        end
        default: begin
        end
      endcase
    end

    // Row of the next covariance item, kept in a register so that the table
    // lookup stays out of the choice

    always_comb begin
      p_row_next = cov[0][7:4];
      for (int k = 0; k + 1 < BANK; k++) begin
        if (p_ptr_q[l] == 7'(k)) begin
          p_row_next = cov[k + 1][7:4];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        p_row_q <= cov[0][7:4];
      end else if (next_update || to_final) begin
        p_row_q <= cov[0][7:4];
      end else if (choice[l] == CLASS_P) begin
        p_row_q <= p_row_next;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_left_q <= 1'b0;
        rest_left_q <= 1'b0;
        s_left_q <= 1'b0;
        nu_left_q <= 1'b0;
        dx_left_q <= 1'b0;
        k_left_q <= 1'b0;
        p_left_q <= 1'b0;
      end else if (next_update || to_final) begin
        head_left_q <= (loaded_zero_q ? HEAD_4 : HEAD_7) != 0;
        rest_left_q <= (loaded_zero_q ? REST_4 : REST_7) != 0;
        s_left_q <= (loaded_zero_q ? S_4 : S_7) != 0;
        nu_left_q <= (loaded_zero_q ? NU_4 : NU_7) != 0;
        dx_left_q <= 1'b1;
        k_left_q <= 1'b1;
        p_left_q <= 1'b1;
      end else begin
        if (choice[l] == CLASS_HEAD) begin
          head_left_q <= head_ptr_q[l] + 7'd1 != 7'(antenna_zero_q ? HEAD_4 : HEAD_7);
        end
        if (choice[l] == CLASS_REST) begin
          rest_left_q <= rest_ptr_q[l] + 7'd1 != 7'(antenna_zero_q ? REST_4 : REST_7);
        end
        if (choice[l] == CLASS_S) begin
          s_left_q <= s_ptr_q[l] + 3'd1 != 3'(antenna_zero_q ? S_4 : S_7);
        end
        if (choice[l] == CLASS_NU) begin
          nu_left_q <= nu_ptr_q[l] + 3'd1 != 3'(antenna_zero_q ? NU_4 : NU_7);
        end
        if (choice[l] == CLASS_DX) begin
          dx_left_q <= dx_ptr_q[l] + 4'd1 != 4'(DX_ITEMS);
        end
        if (choice[l] == CLASS_K) begin
          k_left_q <= k_ptr_q[l] + 4'd1 != 4'(K_ITEMS);
        end
        if (choice[l] == CLASS_P) begin
          p_left_q <= p_ptr_q[l] + 7'd1 != 7'(BANK);
        end
      end
    end

    // Queue pointers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_ptr_q[l] <= '0;
        rest_ptr_q[l] <= '0;
        s_ptr_q[l] <= '0;
        nu_ptr_q[l] <= '0;
        dx_ptr_q[l] <= '0;
        k_ptr_q[l] <= '0;
        p_ptr_q[l] <= '0;
        time_ptr_q[l] <= 9'(TIME_ITEMS);
      end else if (start_q) begin
        time_ptr_q[l] <= '0;
      end else if (next_update || to_final) begin
        head_ptr_q[l] <= '0;
        rest_ptr_q[l] <= '0;
        s_ptr_q[l] <= '0;
        nu_ptr_q[l] <= '0;
        dx_ptr_q[l] <= '0;
        k_ptr_q[l] <= '0;
        p_ptr_q[l] <= '0;
      end else begin
        case (choice[l])
          CLASS_HEAD: head_ptr_q[l] <= head_ptr_q[l] + 7'd1;
          CLASS_REST: rest_ptr_q[l] <= rest_ptr_q[l] + 7'd1;
          CLASS_S: s_ptr_q[l] <= s_ptr_q[l] + 3'd1;
          CLASS_NU: nu_ptr_q[l] <= nu_ptr_q[l] + 3'd1;
          CLASS_DX: dx_ptr_q[l] <= dx_ptr_q[l] + 4'd1;
          CLASS_K: k_ptr_q[l] <= k_ptr_q[l] + 4'd1;
          CLASS_P: p_ptr_q[l] <= p_ptr_q[l] + 7'd1;
          CLASS_TIME: time_ptr_q[l] <= time_ptr_q[l] + 9'd1;
          default: begin
          end
        endcase
      end
    end

    // Gain of each planned K, readable six cycles later
    logic [4:0]       gain_valid_q;
    logic [4:0][3:0]  gain_row_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_valid_q <= '0;
      end else begin
        gain_valid_q <= {gain_valid_q[3:0], choice[l] == CLASS_K};
      end
    end

    always_ff @(posedge clk) begin
      gain_row_q <= {gain_row_q[3:0], plan[l].row};
    end

    always_comb begin
      lane_gain_set[l] = '0;
      if (gain_valid_q[4]) begin
        lane_gain_set[l][gain_row_q[4]] = 1'b1;
      end
    end
  end

  // Vector registers
  logic [LANES-1:0]   operand_valid;
  logic signed [31:0] operand_a [LANES];
  logic signed [32:0] operand_b [LANES];
  logic [LANES-1:0]   a_from_ram;
  logic [LANES-1:0]   ram_zero;
  logic [LANES-1:0]   write_back;
  logic [LANES-1:0]   write_add;
  logic [LANES-1:0]   term;
  logic [LANES-1:0]   term_first;
  logic [LANES-1:0]   term_last;
  logic [LANES-1:0]   term_shift;
  logic signed [63:0] lane_product [LANES];

  vector_registers #(.LANES(LANES)) u_vector_registers (
    .clk             (clk),
    .rst_n           (rst_n),
    .plan            (plan),
    .operand_valid   (operand_valid),
    .operand_a       (operand_a),
    .operand_b       (operand_b),
    .a_from_ram      (a_from_ram),
    .ram_zero        (ram_zero),
    .write_back      (write_back),
    .write_add       (write_add),
    .term            (term),
    .term_first      (term_first),
    .term_last       (term_last),
    .term_shift      (term_shift),
    .lane_product    (lane_product),
    .epoch_start     (start_q),
    .sum_clear       (clear_q),
    .antenna_zero    (antenna_zero_q),
    .nu_capture      (begin_q),
    .reciprocal_hold (hold_q),
    .variance        (variance),
    .row_valid       (row_valid && row_pending_q),
    .row_h           (row_h),
    .residual_valid  (residual_wait_q[1]),
    .residual        (resid_rd_data),
    .elapsed_epochs  (elapsed_epochs),
    .config_capture  (config_capture),
    .epoch_seconds   (epoch_seconds),
    .process_noise   (process_noise),
    .state_wr_en     (state_wr_en),
    .state_wr_index  (state_wr_index),
    .state_wr_data   (state_wr_data),
    .state           (state)
  );

  // Read requests, registered at this end
  logic [LANES-1:0] read_q;
  logic [6:0]       read_address_q [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        read_q[l] <= plan[l].op inside {OP_PHT, OP_P, OP_DX, OP_NU, OP_CORRECT, OP_TU_ONE, OP_TU_DT, OP_TU_DT2};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      read_address_q[l] <= plan[l].address;
    end
  end

  // Register window to the covariance RAMs
  logic [LANES-1:0]  win_valid_q;
  logic              win_write_q;
  logic [7:0]        win_addr_q;
  logic [31:0]       win_wdata_q;
  logic [31:0]       lane_win_rdata [LANES];
  logic [LANES-1:0]  lane_win_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid_q <= '0;
      win_done <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        win_valid_q[l] <= win_valid && win_macro == 4'(MACRO_COV0 + l);
      end
      win_done <= |lane_win_done;
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid) begin
      win_write_q <= win_write;
      win_addr_q <= win_addr;
      win_wdata_q <= win_wdata[31:0];
    end
    for (int l = 0; l < LANES; l++) begin
      if (lane_win_done[l]) begin
        win_rdata <= {32'd0, lane_win_rdata[l]};
      end
    end
  end

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    filter_lane u_lane (
      .clk              (lane_clk[l]),
      .rst_n            (rst_n),
      .read_in          (read_q[l]),
      .read_address_in  (read_address_q[l]),
      .operand_valid_in (operand_valid[l]),
      .a_in             (operand_a[l]),
      .b_in             (operand_b[l]),
      .a_from_ram_in    (a_from_ram[l]),
      .ram_zero_in      (ram_zero[l]),
      .write_back_in    (write_back[l]),
      .write_add_in     (write_add[l]),
      .term_in          (term[l]),
      .term_first_in    (term_first[l]),
      .term_last_in     (term_last[l]),
      .term_shift_in    (term_shift[l]),
      .product          (lane_product[l]),
      .win_valid_in     (win_valid_q[l]),
      .win_write_in     (win_write_q),
      .win_addr_in      (win_addr_q),
      .win_wdata_in     (win_wdata_q),
      .win_rdata        (lane_win_rdata[l]),
      .win_done         (lane_win_done[l]),
      .bist_en          (bist_en),
      .bist_men         (bist_men),
      .bist_wen         (bist_wen),
      .bist_ren         (bist_ren),
      .bist_addr        (bist_addr),
      .bist_wdata_bit   (bist_wdata_bit),
      .bist_checker     (bist_checker),
      .bist_port_b      (bist_port_b),
      .bist_compare     (bist_compare),
      .bist_clear       (bist_clear),
      .bist_fail        (bist_fail[l]),
      .bist_fail_addr   (bist_fail_addr[l]),
      .bist_fail_port_b (bist_fail_port_b[l])
    );
  end

  // Lane clocks run from the start to the done pulse
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_active[l] = start_q || phase_q != PHASE_IDLE;
    end
  end

endmodule
