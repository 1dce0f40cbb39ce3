// Vector registers of the filter (state x, gain K, P h, row h, nu, time step) and
// the exact sums of P h, S and nu. Two cycles after the filter control plans an
// operation, its operands are selected here and sent to the lane; seven cycles
// after, its product is summed or stored here. The correction dx lives in the
// covariance RAMs, so only its valid bits are kept here. Only the last lane runs
// the Newton steps, and x is written by one lane at a time.
module vector_registers
  import filter_pkg::*;
  import filter_tables::*;
#(
  parameter int LANES = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Planned operations
  input  filter_plan_t               plan [LANES],

  // Operands and commands to the lanes
  output logic [LANES-1:0]           operand_valid,
  output logic signed [31:0]         operand_a [LANES],
  output logic signed [32:0]         operand_b [LANES],
  output logic [LANES-1:0]           a_from_ram,
  output logic [LANES-1:0]           ram_zero,
  output logic [LANES-1:0]           write_back,
  output logic [LANES-1:0]           write_add,
  output logic [LANES-1:0]           term,
  output logic [LANES-1:0]           term_first,
  output logic [LANES-1:0]           term_last,
  output logic [LANES-1:0]           term_shift,

  // Products from the lanes
  input  logic signed [63:0]         lane_product [LANES],

  // Control
  input  logic                       epoch_start,
  input  logic                       sum_clear,
  input  logic                       antenna_zero,
  input  logic                       nu_capture,
  input  logic                       reciprocal_hold,
  output logic signed [31:0]         variance,

  // Row, residual and configuration
  input  logic                       row_valid,
  input  logic [6:0][31:0]           row_h,
  input  logic                       residual_valid,
  input  logic [63:0]                residual,
  input  logic [31:0]                elapsed_epochs,
  input  logic                       config_capture,
  input  logic [31:0]                epoch_seconds,
  input  logic [13:0][31:0]          process_noise,

  // State
  input  logic                       state_wr_en,
  input  logic [3:0]                 state_wr_index,
  input  logic [31:0]                state_wr_data,
  output logic [13:0][31:0]          state
);

  function automatic logic [31:0] saturate_44(logic signed [43:0] value);
    if (value > 44'sh0_7FFF_FFFF) begin
      return 32'h7FFF_FFFF;
    end else if (value < -44'sh0_8000_0000) begin
      return 32'h8000_0000;
    end
    return value[31:0];
  endfunction

  // Sum >>> 28, saturated, from its bits 65:28
  function automatic logic [31:0] sum_word(logic [37:0] high);
    if (high[37:31] != {7{high[31]}}) begin
      return high[37] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
    return high[31:0];
  endfunction

  // Registers
  logic [13:0][31:0] x_q;
  logic [13:0][31:0] gain_q;
  logic [6:0][31:0]  h_q;
  logic [13:0]       dx_valid_q;
  logic [31:0]       nu_q;
  logic [31:0]       dt_q;
  logic [31:0]       dt2_q;
  logic [30:0]       elapsed_q;
  logic [13:0][31:0] noise_q;
  logic [31:0]       variance_in_q;
  logic [31:0]       residual_in_q;
  logic [13:0][31:0] pht_q;
  logic [65:0]       sum_q [2];

  assign state = x_q;

  // Row and residual registers at the input
  always_ff @(posedge clk) begin
    if (row_valid) begin
      h_q <= row_h;
    end
    if (residual_valid) begin
      variance_in_q <= residual[63:32];
      residual_in_q <= residual[31:0];
    end
    if (epoch_start) begin
      elapsed_q <= (elapsed_epochs[31] || elapsed_epochs == 32'd0) ? 31'h7FFF_FFFF : elapsed_epochs[30:0];
    end
  end

  // The process noise of the work, taken with the predictor's copy of the epoch time. The
  // filter may start long after the strobe, so the live registers are not read.
  always_ff @(posedge clk) begin
    if (config_capture) begin
      noise_q <= process_noise;
    end
  end

  // Plan pipeline: operands are selected in the second cycle, results taken in the seventh
  filter_plan_t plan_q [LANES][2];
  filter_op_t   op_q [LANES][2];
  filter_op_t   post_op_q [LANES][5];
  logic [3:0]   post_row_q [LANES][5];
  logic [4:0]   post_last_q [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        op_q[l][0] <= OP_NONE;
        op_q[l][1] <= OP_NONE;
        for (int k = 0; k < 5; k++) begin
          post_op_q[l][k] <= OP_NONE;
        end
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        op_q[l][0] <= plan[l].op;
        op_q[l][1] <= op_q[l][0];
        post_op_q[l][0] <= op_q[l][1];
        for (int k = 1; k < 5; k++) begin
          post_op_q[l][k] <= post_op_q[l][k - 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      plan_q[l][0] <= plan[l];
      plan_q[l][1] <= plan_q[l][0];
      post_row_q[l][0] <= plan_q[l][1].row;
      for (int k = 1; k < 5; k++) begin
        post_row_q[l][k] <= post_row_q[l][k - 1];
      end
      post_last_q[l] <= {post_last_q[l][3:0], plan_q[l][1].last};
    end
  end

  // Products, registered at this end
  logic signed [63:0] product_q [LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      product_q[l] <= lane_product[l];
    end
  end

  // Reciprocal on the last lane's products
  logic signed [31:0] newton_a;
  logic signed [32:0] newton_b;
  logic [4:0]         length;
  logic [31:0]        y;

  reciprocal u_reciprocal (
    .clk          (clk),
    .rst_n        (rst_n),
    .variance_sum (signed'(sum_q[0])),
    .hold         (reciprocal_hold),
    .select       (op_q[LANES - 1][1] == OP_NEWTON),
    .select_step  (plan_q[LANES - 1][1].step),
    .newton_a     (newton_a),
    .newton_b     (newton_b),
    .result       (post_op_q[LANES - 1][4] == OP_NEWTON && post_row_q[LANES - 1][4] == 4'd3),
    .product      (product_q[LANES - 1]),
    .variance     (variance),
    .length       (length),
    .y            (y)
  );

  // Operand selection. S, K and P take PHt in a, and h and K go in b.
  logic signed [31:0] a_next [LANES];
  logic signed [32:0] b_next [LANES];
  logic               ram_next [LANES];
  logic               zero_next [LANES];
  logic               write_next [LANES];
  logic               add_next [LANES];
  logic               term_next [LANES];
  logic               first_next [LANES];
  logic               shift_next [LANES];
  logic               valid_next [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      filter_op_t  op;
      logic [3:0]  row;
      logic [3:0]  column;
      logic [3:0]  sum_index;
      logic [31:0] pht;
      logic [31:0] h;
      logic [31:0] k;
      logic [13:0] diagonals;
      op = op_q[l][1];
      row = plan_q[l][1].row;
      column = plan_q[l][1].column;
      diagonals = diagonal_states(LANES, l);

      case (op)
        OP_S: sum_index = 4'(row_state(int'(column[2:0])));
        OP_P: sum_index = column;
        default: sum_index = row;
      endcase
      pht = pht_q[sum_index];
      h = h_q[column[2:0]];
      k = gain_q[row];

      a_next[l] = '0;
      b_next[l] = '0;
      ram_next[l] = 1'b0;
      zero_next[l] = 1'b0;
      write_next[l] = 1'b0;
      add_next[l] = 1'b0;
      term_next[l] = 1'b0;
      first_next[l] = 1'b0;
      shift_next[l] = 1'b1;
      valid_next[l] = op != OP_NONE;

      case (op)
        OP_PHT: begin
          ram_next[l] = 1'b1;
          b_next[l] = 33'(signed'(h));
        end
        OP_S: begin
          a_next[l] = signed'(pht);
          b_next[l] = 33'(signed'(h));
        end
        OP_NU: begin
          ram_next[l] = 1'b1;
          zero_next[l] = !dx_valid_q[row];
          b_next[l] = 33'(signed'(h));
        end
        OP_DX: begin
          a_next[l] = signed'(nu_q);
          b_next[l] = 33'(signed'(k));
          zero_next[l] = !dx_valid_q[row];
          write_next[l] = 1'b1;
          add_next[l] = 1'b1;
        end
        OP_K: begin
          a_next[l] = signed'(pht);
          b_next[l] = signed'({1'b0, y});
        end
        OP_P: begin
          a_next[l] = signed'(pht);
          b_next[l] = 33'(signed'(k));
          write_next[l] = 1'b1;
        end
        OP_NEWTON: begin
          if (l == LANES - 1) begin
            a_next[l] = newton_a;
            b_next[l] = newton_b;
          end
        end
        OP_DT: begin
          if (l == 0) begin
            a_next[l] = signed'({1'b0, elapsed_q});
            b_next[l] = signed'({1'b0, epoch_seconds});
          end
        end
        OP_DT2: begin
          if (l == 0) begin
            a_next[l] = signed'(dt_q);
            b_next[l] = signed'({1'b0, dt_q});
          end
        end
        OP_X: begin
          if (l == 0) begin
            for (int pair = 0; pair < 7; pair++) begin
              if (row == 4'(pair_level(pair))) begin
                a_next[l] = signed'(x_q[pair_derivative(pair)]);
              end
            end
            b_next[l] = signed'({1'b0, dt_q});
          end
        end
        OP_CORRECT: begin
          ram_next[l] = 1'b1;
          zero_next[l] = !dx_valid_q[row];
          b_next[l] = 33'sh0_0100_0000;
        end
        OP_TU_ONE, OP_TU_DT, OP_TU_DT2: begin
          ram_next[l] = 1'b1;
          term_next[l] = 1'b1;
          first_next[l] = op == OP_TU_ONE;
          if (op == OP_TU_ONE) begin
            b_next[l] = 33'sh0_0100_0000;
          end else if (op == OP_TU_DT) begin
            b_next[l] = signed'({1'b0, dt_q});
          end else begin
            b_next[l] = signed'({1'b0, dt2_q});
          end
        end
        OP_TU_NOISE: begin
          a_next[l] = signed'({1'b0, elapsed_q});
          for (int i = 0; i < 14; i++) begin
            if (diagonals[i] && row == 4'(i)) begin
              b_next[l] = signed'({1'b0, noise_q[i]});
            end
          end
          term_next[l] = 1'b1;
          shift_next[l] = 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

  // Operand registers at this end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        operand_valid[l] <= valid_next[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (valid_next[l]) begin
        operand_a[l] <= a_next[l];
        operand_b[l] <= b_next[l];
        a_from_ram[l] <= ram_next[l];
        ram_zero[l] <= zero_next[l];
        write_add[l] <= add_next[l];
      end
      write_back[l] <= write_next[l];
      term[l] <= term_next[l];
      term_first[l] <= first_next[l];
      term_last[l] <= plan_q[l][1].last;
      term_shift[l] <= shift_next[l];
    end
  end

  // A dx word is valid once its first product of the epoch is planned
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dx_valid_q <= '0;
    end else if (epoch_start) begin
      dx_valid_q <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (op_q[l][1] == OP_DX) begin
          dx_valid_q[plan_q[l][1].row] <= 1'b1;
        end
      end
    end
  end

  // P h. Each lane sums its products of one row, and at the last one its partial
  // sum joins a queue of LANES entries. The partials of a row are added once every
  // lane with products for it has delivered, one row per cycle in the order of
  // combine_state. The schedule model checks that no queue overflows and that each
  // row is complete before S or K reads it.
  localparam int DEPTH = LANES;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [65:0]            partial_q [LANES];
  logic [LANES-1:0]       partial_open_q;
  logic [65:0]            queue_q [LANES][DEPTH];
  logic [COUNT_WIDTH-1:0] queue_count_q [LANES];
  logic [65:0]            partial_next [LANES];
  logic [LANES-1:0]       push;
  logic [LANES-1:0]       pop;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      partial_next[l] = (partial_open_q[l] ? partial_q[l] : '0) + 66'(product_q[l]);
      push[l] = post_op_q[l][4] == OP_PHT && post_last_q[l][4];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (post_op_q[l][4] == OP_PHT) begin
        partial_q[l] <= partial_next[l];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_open_q <= '0;
      for (int l = 0; l < LANES; l++) begin
        queue_count_q[l] <= '0;
      end
    end else if (sum_clear) begin
      partial_open_q <= '0;
      for (int l = 0; l < LANES; l++) begin
        queue_count_q[l] <= '0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (post_op_q[l][4] == OP_PHT) begin
          partial_open_q[l] <= !post_last_q[l][4];
        end
        queue_count_q[l] <= queue_count_q[l] - COUNT_WIDTH'(pop[l]) + COUNT_WIDTH'(push[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (pop[l]) begin
        for (int k = 0; k + 1 < DEPTH; k++) begin
          queue_q[l][k] <= queue_q[l][k + 1];
        end
      end
      if (push[l]) begin
        queue_q[l][queue_count_q[l] - COUNT_WIDTH'(pop[l])] <= partial_next[l];
      end
    end
  end

  // Combine
  logic [3:0]       combine_ptr_q;
  logic [3:0]       combine_row;
  logic [LANES-1:0] combine_mask;
  logic             combine_ready;
  logic [65:0]      combine_sum;

  always_comb begin
    combine_row = '0;
    combine_mask = '0;
    for (int k = 0; k < 14; k++) begin
      if (combine_ptr_q == 4'(k)) begin
        if (antenna_zero) begin
          combine_row = 4'(combine_state(1'b1, k));
          combine_mask = LANES'(combine_lanes(LANES, 1'b1, combine_state(1'b1, k)));
        end else begin
          combine_row = 4'(combine_state(1'b0, k));
          combine_mask = LANES'(combine_lanes(LANES, 1'b0, combine_state(1'b0, k)));
        end
      end
    end
    combine_ready = combine_ptr_q != 4'd14;
    combine_sum = 66'h0800_0000;
    for (int l = 0; l < LANES; l++) begin
      if (combine_mask[l]) begin
        combine_ready &= queue_count_q[l] != '0;
        combine_sum += queue_q[l][0];
      end
    end
    pop = combine_ready ? combine_mask : '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_ptr_q <= 4'd14;
    end else if (sum_clear) begin
      combine_ptr_q <= '0;
    end else if (combine_ready) begin
      combine_ptr_q <= combine_ptr_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (combine_ready) begin
      pht_q[combine_row] <= sum_word(combine_sum[65:28]);
    end
  end

  // S and nu, one add per cycle, the products of one cycle added by the lowest
  // lane. nu is kept as its complement, so that its products add like the others.
  logic        sum_valid [LANES];
  logic        sum_target [LANES];
  logic        sum_leader [LANES];
  logic [65:0] sum_next [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      sum_valid[l] = post_op_q[l][4] inside {OP_S, OP_NU};
      sum_target[l] = post_op_q[l][4] == OP_NU;
    end
    for (int l = 0; l < LANES; l++) begin
      sum_leader[l] = sum_valid[l];
      for (int m = 0; m < l; m++) begin
        if (sum_valid[m] && sum_target[m] == sum_target[l]) begin
          sum_leader[l] = 1'b0;
        end
      end
      sum_next[l] = sum_q[sum_target[l]];
      for (int m = l; m < LANES; m++) begin
        if (sum_valid[m] && sum_target[m] == sum_target[l]) begin
          sum_next[l] = sum_next[l] + 66'(product_q[m]);
        end
      end
    end
  end

  // S starts from R x 2^28 and its rounding constant, nu from -(r x 2^28) - 2^27,
  // whose complement is r x 2^28 + 2^27 - 1
  logic [65:0] variance_start;
  logic [65:0] residual_start;

  assign variance_start = (66'(signed'(variance_in_q)) << 28) + 66'd134217728;
  assign residual_start = -(66'(signed'(residual_in_q)) << 28) - 66'd134217728;

  always_ff @(posedge clk) begin
    if (sum_clear) begin
      sum_q[0] <= variance_start;
      sum_q[1] <= residual_start;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (sum_leader[l]) begin
          sum_q[sum_target[l]] <= sum_next[l];
        end
      end
    end
  end

  // nu leaves its sum before the sums are cleared for the next update
  always_ff @(posedge clk) begin
    if (nu_capture) begin
      nu_q <= sum_word(~sum_q[1][65:28]);
    end
  end

  // Time step and its square, from lane 0
  always_ff @(posedge clk) begin
    if (post_op_q[0][4] == OP_DT) begin
      dt_q <= product_q[0][63:39] != '0 ? 32'h7FFF_FFFF : product_q[0][39:8];
    end
    if (post_op_q[0][4] == OP_DT2) begin
      dt2_q <= saturate_44(44'(signed'(product_q[0][63:24])) + 44'(product_q[0][23]));
    end
  end

  // Gains. PHt y stays below 2^62 and the shift L + 5 lies in 6 to 36, so the
  // product is cut by L + 4 in 58 bits, and the last bit rounds.
  function automatic logic [31:0] saturate_57(logic signed [56:0] value);
    if (value > 57'sh0_7FFF_FFFF) begin
      return 32'h7FFF_FFFF;
    end else if (value < -57'sh0_8000_0000) begin
      return 32'h8000_0000;
    end
    return value[31:0];
  endfunction

  logic [4:0]         gain_shift_q;
  logic signed [57:0] gain_cut [LANES];

  always_ff @(posedge clk) begin
    gain_shift_q <= length - 5'd1;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      gain_cut[l] = (signed'(product_q[l][62:5]) >>> gain_shift_q) + 58'sd1;
    end
  end

  // K ops are dealt by gain rank, so each gain word has one lane that writes it
  always_ff @(posedge clk) begin
    for (int i = 0; i < 14; i++) begin
      if (post_op_q[gain_rank(i) % LANES][4] == OP_K && post_row_q[gain_rank(i) % LANES][4] == 4'(i)) begin
        gain_q[i] <= saturate_57(gain_cut[gain_rank(i) % LANES][57:1]);
      end
    end
  end

  // x: the old value plus the rounded product, saturated. The time update runs
  // on lane 0 and each final correction on the lane that holds its dx, one at a time.
  logic               x_write;
  logic [3:0]         x_row;
  logic signed [63:0] x_product;
  logic [31:0]        x_sum;

  always_comb begin
    x_write = 1'b0;
    x_row = post_row_q[0][4];
    x_product = product_q[0];
    for (int l = 0; l < LANES; l++) begin
      if (post_op_q[l][4] inside {OP_X, OP_CORRECT}) begin
        x_write = 1'b1;
        x_row = post_row_q[l][4];
        x_product = product_q[l];
      end
    end
  end

  assign x_sum = saturate_44(44'(signed'(x_q[x_row])) + 44'(signed'(x_product[62:24])) + 44'(x_product[23]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_q <= '0;
    end else begin
      if (x_write) begin
        x_q[x_row] <= x_sum;
      end
      if (state_wr_en) begin
        x_q[state_wr_index] <= state_wr_data;
      end
    end
  end

endmodule
