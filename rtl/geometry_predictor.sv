// Geometry predictor. After the filter it rotates the baselines by the attitude and writes,
// for every enabled channel and antenna, the predicted phase and geometric rate into the
// prediction RAM. Every product and every sum goes through one multiply-accumulate: an
// addend enters as a product with a power of two, and a rounded or floored result is read
// from the accumulator through a shifted view. A small program steps through the work and
// waits for the accumulator where it reads it. The same multiplier forms measurement rows on
// a fixed schedule during the filter and the replica products of the NCO stage.
module geometry_predictor
  import attitude_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              config_capture,
  input  logic              predict_start,
  input  logic              page_switch,
  output logic              predict_done,
  input  logic              active_page,
  input  logic [31:0]       epoch_count,
  input  logic [31:0]       channel_enable,
  input  logic [8:0][31:0]  baselines,
  input  logic [31:0]       epoch_seconds,
  input  logic [13:0][31:0] state,
  input  logic              mbist_busy,

  output logic [31:0]       predicted_channels,
  output logic [31:0]       captured_seconds,
  output logic [31:0]       channel_hold_set,
  output logic              channel_hold_set_valid,

  input  logic              row_req,
  input  logic [7:0]        row_slot,
  output logic              row_valid,
  output logic [6:0][31:0]  row_h,

  input  logic              pred_rd_en,
  input  logic              pred_wr_en,
  input  logic [7:0]        pred_rd_addr,
  output logic [63:0]       pred_rd_data,
  input  logic [63:0]       pred_wr_data,

  input  logic              nco_mul_valid,
  input  logic [31:0]       nco_mul_rate,
  input  logic [31:0]       nco_mul_count,
  output logic              nco_mul_done,
  output logic [31:0]       nco_mul_product,

  input  logic              geo_valid,
  input  logic              geo_write,
  input  logic [6:0]        geo_addr,
  input  logic [63:0]       geo_wdata,
  output logic [63:0]       geo_rdata,
  output logic              geo_done,

  input  logic              win_valid,
  input  logic              win_write,
  input  logic [3:0]        win_macro,
  input  logic [7:0]        win_addr,
  input  logic [63:0]       win_wdata,
  output logic [63:0]       win_rdata,
  output logic              win_done,

  input  logic              bist_en,
  input  logic              bist_men,
  input  logic              bist_wen,
  input  logic              bist_ren,
  input  logic [7:0]        bist_addr,
  input  logic              bist_wdata_bit,
  input  logic              bist_checker,
  input  logic              bist_port_b,
  input  logic              bist_compare,
  input  logic              bist_clear,
  output logic              pred_bist_fail,
  output logic [7:0]        pred_bist_fail_addr,
  output logic              pred_bist_fail_port_b,
  output logic              geom_bist_fail,
  output logic [7:0]        geom_bist_fail_addr,
  output logic              geom_bist_fail_port_b
);

  localparam logic [31:0] INV_TWO_PI = 32'd683565276;
  localparam logic [31:0] ROTATE_START = 32'd652032874;
  localparam logic [31:0] ONE_Q28 = 32'h1000_0000;

  // Start values of a multiplier load (see shared_multiplier)
  localparam logic [2:0] BIAS_ZERO = 3'd0;
  localparam logic [2:0] BIAS_ONE = 3'd1;
  localparam logic [2:0] BIAS_HALF_20 = 3'd2;
  localparam logic [2:0] BIAS_HALF_22 = 3'd3;
  localparam logic [2:0] BIAS_HALF_30 = 3'd4;
  localparam logic [2:0] BIAS_CEILING_29 = 3'd5;
  localparam logic [2:0] BIAS_CEILING_30 = 3'd6;
  localparam logic [2:0] BIAS_CEILING_31 = 3'd7;

  // Rotated baselines live in spare prediction RAM words 128 + 4 a + component
  localparam logic [3:0] ROTATED_WORDS = 4'b1000;

  // Configuration captured at work start. The baselines leave as a shift register while
  // they are copied into the prediction RAM.
  logic [8:0][31:0] baseline_q;
  logic [31:0]      epoch_seconds_q;
  logic             baseline_shift;

  always_ff @(posedge clk) begin
    if (config_capture) begin
      baseline_q <= baselines;
      epoch_seconds_q <= epoch_seconds;
    end else if (baseline_shift) begin
      baseline_q <= {baseline_q[8], baseline_q[8:1]};
    end
  end

  assign captured_seconds = epoch_seconds_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predicted_channels <= 32'd0;
    end else if (config_capture) begin
      predicted_channels <= channel_enable;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Multiply-accumulate, shared by rows, the prediction program and the NCO catch-up

  typedef enum logic [3:0] {
    A_ZERO,
    A_LOS_X,
    A_LOS_Y,
    A_LOS_Z,
    A_SCRATCH,
    A_RANGE,
    A_RATE,
    A_NCO_RATE,
    A_ONE,
    A_INV_TWO_PI,
    A_ONE_Q30
  } a_select_t;

  typedef enum logic [3:0] {
    B_ZERO,
    B_PRED,
    B_STATE,
    B_OFFSET,
    B_SCRATCH,
    B_SECONDS,
    B_EPOCH,
    B_NCO_COUNT,
    B_ONE,
    B_ONE_Q20,
    B_ONE_Q30,
    B_ONE_Q31,
    B_CORDIC
  } b_select_t;

  logic               mul_valid;
  logic               mul_load;
  logic               mul_subtract;
  logic [2:0]         mul_bias;
  a_select_t          a_select;
  b_select_t          b_select;
  logic [3:0]         state_index;
  logic signed [31:0] mul_a;
  logic signed [32:0] mul_b;
  logic               mul_busy;
  logic signed [67:0] accumulator;

  // Working registers: line of sight (also the geometry and window read word as {y, x}),
  // and the results of the program, which also hold the attitude entries of a row and the
  // CORDIC's x and y (range and rate, read as cosine and sine)
  logic [31:0] los_x;
  logic [31:0] los_y;
  logic [31:0] los_z;
  logic [31:0] scratch;
  logic [31:0] range;
  logic [31:0] rate;
  logic [15:0] offset;
  logic [63:0] pred_dout;
  logic [32:0] cordic_factor;

  always_comb begin
    case (a_select)
      A_LOS_X: mul_a = los_x;
      A_LOS_Y: mul_a = los_y;
      A_LOS_Z: mul_a = los_z;
      A_SCRATCH: mul_a = scratch;
      A_RANGE: mul_a = range;
      A_RATE: mul_a = rate;
      A_NCO_RATE: mul_a = nco_mul_rate;
      A_ONE: mul_a = 32'sd1;
      A_INV_TWO_PI: mul_a = INV_TWO_PI;
      A_ONE_Q30: mul_a = 32'sh4000_0000;
      default: mul_a = 32'sd0;
    endcase
    case (b_select)
      B_PRED: mul_b = {pred_dout[31], pred_dout[31:0]};
      B_STATE: mul_b = {state[state_index][31], state[state_index]};
      B_OFFSET: mul_b = 33'(signed'(offset));
      B_SCRATCH: mul_b = {scratch[31], scratch};
      B_SECONDS: mul_b = {1'b0, epoch_seconds_q};
      B_EPOCH: mul_b = {1'b0, epoch_count};
      B_NCO_COUNT: mul_b = {1'b0, nco_mul_count};
      B_ONE: mul_b = 33'sd1;
      B_ONE_Q20: mul_b = 33'sh0_0010_0000;
      B_ONE_Q30: mul_b = 33'sh0_4000_0000;
      B_ONE_Q31: mul_b = 33'sh0_8000_0000;
      B_CORDIC: mul_b = cordic_factor;
      default: mul_b = 33'sd0;
    endcase
  end

  shared_multiplier u_multiplier (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (mul_valid),
    .in_load     (mul_load),
    .in_subtract (mul_subtract),
    .in_bias     (mul_bias),
    .in_tag      (nco_mul_valid),
    .a           (mul_a),
    .b           (mul_b),
    .busy        (mul_busy),
    .tag_done    (nco_mul_done),
    .accumulator (accumulator)
  );

  assign nco_mul_product = accumulator[31:0];

  // Views of the accumulator after a shift, wrapped or saturated to 32 bits
  typedef enum logic [3:0] {
    V_WRAP_0,
    V_OFFSET,
    V_SATURATE_20,
    V_WRAP_21,
    V_SATURATE_22,
    V_SATURATE_30,
    V_WRAP_30,
    V_SATURATE_32
  } view_t;

  function automatic logic [31:0] saturate_shift(input logic signed [67:0] value, input int shift);
    logic signed [67:0] shifted;
    shifted = value >>> shift;
    if (shifted[67:31] != {37{shifted[31]}}) begin
      return shifted[67] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
    return shifted[31:0];
  endfunction

  view_t       view_select;
  logic [31:0] view;

  always_comb begin
    case (view_select)
      V_OFFSET: begin
        if (accumulator[31:15] != {17{accumulator[31]}}) begin
          view = accumulator[31] ? 32'hFFFF_8000 : 32'h0000_7FFF;
        end else begin
          view = 32'(signed'(accumulator[15:0]));
        end
      end
      V_SATURATE_20: view = saturate_shift(accumulator, 20);
      V_WRAP_21: view = accumulator[52:21];
      V_SATURATE_22: view = saturate_shift(accumulator, 22);
      V_SATURATE_30: view = saturate_shift(accumulator, 30);
      V_WRAP_30: view = accumulator[61:30];
      V_SATURATE_32: view = saturate_shift(accumulator, 32);
      default: view = accumulator[31:0];
    endcase
  end

  // ---------------------------------------------------------------------------------------
  // Geometry RAM port: program and row reads first, geometry port accesses in free cycles

  logic        geom_men;
  logic        geom_wen;
  logic        geom_ren;
  logic [7:0]  geom_addr;
  logic [63:0] geom_dout;

  // Read tags: load the word register {los_y, los_x}, the line of sight z, both, the new
  // satellite number into los_x beside the old one in los_y, or a geometry port read
  typedef enum logic [2:0] {
    G_NONE,
    G_WORD,
    G_Z,
    G_WORD_Z,
    G_COMPARE,
    G_PORT
  } geom_tag_t;

  logic      geom_read;
  logic [7:0] geom_read_addr;
  geom_tag_t geom_read_tag;
  geom_tag_t geom_tag_macro;
  geom_tag_t geom_tag_data;
  logic      geom_reads_idle;
  logic      word_free;
  logic      row_busy;

  logic       geo_pending;
  logic       geo_write_q;
  logic [7:0] geo_addr_q;
  logic       geo_issue;

  // A port read lands in the word register, so it waits until no row or channel step needs
  // that register
  assign geo_issue = geo_pending && !geom_read && !mbist_busy && (geo_write_q || (word_free && !row_busy));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geo_pending <= 1'b0;
    end else if (geo_valid) begin
      geo_pending <= 1'b1;
    end else if (geo_issue) begin
      geo_pending <= 1'b0;
    end
  end

  // The port always addresses the page that is not active
  always_ff @(posedge clk) begin
    if (geo_valid) begin
      geo_write_q <= geo_write;
      geo_addr_q <= {!active_page, geo_addr};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geom_men <= 1'b0;
      geom_wen <= 1'b0;
      geom_ren <= 1'b0;
      geom_addr <= 8'd0;
      geom_tag_macro <= G_NONE;
      geom_tag_data <= G_NONE;
      geo_done <= 1'b0;
    end else begin
      geom_men <= (geom_read || geo_issue) && !mbist_busy;
      geom_wen <= !geom_read && geo_issue && geo_write_q;
      geom_ren <= geom_read || (geo_issue && !geo_write_q);
      if (geom_read) begin
        geom_addr <= geom_read_addr;
      end else if (geo_issue) begin
        geom_addr <= geo_addr_q;
      end
      if (geom_read) begin
        geom_tag_macro <= geom_read_tag;
      end else if (geo_issue && !geo_write_q) begin
        geom_tag_macro <= G_PORT;
      end else begin
        geom_tag_macro <= G_NONE;
      end
      geom_tag_data <= geom_tag_macro;
      geo_done <= (geo_issue && geo_write_q) || geom_tag_data == G_PORT;
    end
  end

  assign geom_reads_idle = (geom_tag_macro == G_NONE || geom_tag_macro == G_PORT) && (geom_tag_data == G_NONE || geom_tag_data == G_PORT);

  // Register window into both macros, only while tracking is stopped
  logic       pred_win_sel;
  logic       geom_win_sel;
  logic       win_wen_q;
  logic       win_ren_q;
  logic [7:0] win_addr_q;
  logic       win_read_macro;
  logic       win_read_data;
  logic       win_read_geom;
  logic       win_write_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_win_sel <= 1'b0;
      geom_win_sel <= 1'b0;
      win_wen_q <= 1'b0;
      win_ren_q <= 1'b0;
      win_read_macro <= 1'b0;
      win_read_data <= 1'b0;
      win_read_geom <= 1'b0;
      win_write_done <= 1'b0;
      win_done <= 1'b0;
    end else begin
      pred_win_sel <= win_valid && win_macro == 4'(MACRO_PRED) && !mbist_busy;
      geom_win_sel <= win_valid && win_macro == 4'(MACRO_GEOM) && !mbist_busy;
      win_wen_q <= win_valid && win_write;
      win_ren_q <= win_valid && !win_write;
      win_read_macro <= (pred_win_sel || geom_win_sel) && win_ren_q;
      win_read_geom <= geom_win_sel;
      win_read_data <= win_read_macro;
      win_write_done <= (pred_win_sel || geom_win_sel) && win_wen_q;
      win_done <= win_read_data || win_write_done;
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid) begin
      win_addr_q <= win_addr;
    end
  end

  // Line of sight and word register. A row turns the line of sight into round(-e / 4) in
  // place once its products have taken it: (~e >>> 2) plus one unless e ends in 11, with the
  // carry out of the low half added to the high half a cycle later.
  logic       los_to_row;
  logic       los_carry_step;
  logic [2:0] los_carry;

  function automatic logic [16:0] quarter_low(input logic [31:0] value);
    logic [31:0] inverted;
    inverted = ~value;
    return {1'b0, inverted[17:2]} + 17'(value[1:0] != 2'b11);
  endfunction

  function automatic logic [15:0] quarter_high(input logic [31:0] value);
    logic [31:0] inverted;
    inverted = ~value;
    return {{2{inverted[31]}}, inverted[31:18]};
  endfunction

  logic [16:0] low_x;
  logic [16:0] low_y;
  logic [16:0] low_z;

  assign low_x = quarter_low(los_x);
  assign low_y = quarter_low(los_y);
  assign low_z = quarter_low(los_z);

  always_ff @(posedge clk) begin
    if (los_to_row) begin
      los_carry <= {low_z[16], low_y[16], low_x[16]};
    end
  end

  always_ff @(posedge clk) begin
    if (geom_tag_data == G_WORD || geom_tag_data == G_WORD_Z || geom_tag_data == G_PORT) begin
      los_x <= geom_dout[31:0];
      los_y <= geom_dout[63:32];
    end else if (geom_tag_data == G_COMPARE) begin
      los_x[7:0] <= geom_dout[39:32];
    end else if (win_read_macro) begin
      los_x <= win_read_geom ? geom_dout[31:0] : pred_dout[31:0];
      los_y <= win_read_geom ? geom_dout[63:32] : pred_dout[63:32];
    end else if (los_to_row) begin
      los_x <= {quarter_high(los_x), low_x[15:0]};
      los_y <= {quarter_high(los_y), low_y[15:0]};
    end else if (los_carry_step) begin
      los_x[31:16] <= los_x[31:16] + 16'(los_carry[0]);
      los_y[31:16] <= los_y[31:16] + 16'(los_carry[1]);
    end
    if (geom_tag_data == G_Z || geom_tag_data == G_WORD_Z) begin
      los_z <= geom_dout[31:0];
    end else if (los_to_row) begin
      los_z <= {quarter_high(los_z), low_z[15:0]};
    end else if (los_carry_step) begin
      los_z[31:16] <= los_z[31:16] + 16'(los_carry[2]);
    end
  end

  assign geo_rdata = {los_y, los_x};
  assign win_rdata = {los_y, los_x};

  // ---------------------------------------------------------------------------------------
  // Measurement rows on a fixed schedule: geometry reads at steps 0 and 1, baseline reads at
  // steps 1 to 6, products at steps 3 to 8, attitude entries at steps 6, 8 and 10, the row
  // at step 13

  logic [3:0] row_step;
  logic [1:0] row_antenna;
  logic [4:0] row_channel;
  logic       rotated_valid;
  logic       row_rotated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_busy <= 1'b0;
      row_step <= 4'd0;
      row_antenna <= 2'd0;
      row_channel <= 5'd0;
      row_valid <= 1'b0;
    end else begin
      row_valid <= row_busy && row_step == 4'd12;
      if (row_req && !row_busy) begin
        row_busy <= 1'b1;
        row_step <= 4'd1;
        row_antenna <= row_slot[7:6];
        row_channel <= row_slot[5:1];
      end else if (row_busy) begin
        row_step <= row_step + 4'd1;
        if (row_step == 4'd12) begin
          row_busy <= 1'b0;
        end
      end
    end
  end

  assign row_rotated = rotated_valid && row_antenna != 2'd0;
  assign los_to_row = row_busy && row_step == 4'd9;
  assign los_carry_step = row_busy && row_step == 4'd10;

  assign row_h[0] = range;
  assign row_h[1] = rate;
  assign row_h[2] = scratch;
  assign row_h[3] = los_x;
  assign row_h[4] = los_y;
  assign row_h[5] = los_z;
  assign row_h[6] = ONE_Q28;

  // ---------------------------------------------------------------------------------------
  // Prediction program

  typedef enum logic [5:0] {
    P_IDLE,
    P_COMPARE_OLD,
    P_COMPARE_NEW,
    P_COMPARE_WAIT,
    P_COMPARE_DONE,
    P_COPY_LOAD,
    P_COPY_WRITE,
    P_TURNS,
    P_TURNS_WAIT,
    P_CORDIC_X_LOAD,
    P_CORDIC_X_SHIFT,
    P_CORDIC_Y_LOAD,
    P_CORDIC_Y_SHIFT,
    P_CORDIC_WAIT,
    P_CORDIC_NEXT,
    P_ROTATE_READ_U,
    P_ROTATE_READ_W,
    P_ROTATE_CU,
    P_ROTATE_SW,
    P_ROTATE_SU,
    P_ROTATE_CW,
    P_ROTATE_WRITE_U,
    P_ROTATE_KEEP_W,
    P_ROTATE_WRITE_W,
    P_CHANNEL,
    P_READ_REFERENCE,
    P_EPOCH,
    P_REFERENCE,
    P_OFFSET,
    P_RATE_REFERENCE,
    P_ACCEL_D,
    P_RATE,
    P_D_SQUARED,
    P_KEEP_D_SQUARED,
    P_ACCEL_D_SQUARED,
    P_CURVE,
    P_RANGE_CURVE,
    P_RANGE_REFERENCE,
    P_RATE_D,
    P_RANGE,
    P_VEL_X,
    P_VEL_Y,
    P_VEL_Z,
    P_LINE_SPEED,
    P_SPEED_LOAD,
    P_DRIFT,
    P_SPEED,
    P_RATE_HIGH,
    P_RATE_LOW,
    P_PER_EPOCH,
    P_GEOMETRIC,
    P_PHASE_RANGE,
    P_PHASE_BIAS,
    P_POS_X,
    P_POS_Y,
    P_POS_Z,
    P_ANTENNA_X,
    P_ANTENNA_Y,
    P_ANTENNA_Z,
    P_PHASE,
    P_WRITE,
    P_FINISH
  } program_t;

  program_t   program_step;
  logic [4:0] channel;
  logic [1:0] antenna;
  logic [1:0] angle;
  logic [1:0] component;
  logic [31:0] hold_mask;

  always_comb begin
    case (program_step)
      P_IDLE, P_COPY_LOAD, P_COPY_WRITE, P_TURNS, P_TURNS_WAIT, P_CORDIC_X_LOAD, P_CORDIC_X_SHIFT,
      P_CORDIC_Y_LOAD, P_CORDIC_Y_SHIFT, P_CORDIC_WAIT, P_CORDIC_NEXT, P_ROTATE_READ_U,
      P_ROTATE_READ_W, P_ROTATE_CU, P_ROTATE_SW, P_ROTATE_SU, P_ROTATE_CW, P_ROTATE_WRITE_U,
      P_ROTATE_KEEP_W, P_ROTATE_WRITE_W, P_CHANNEL, P_FINISH: begin
        word_free = 1'b1;
      end
      default: begin
        word_free = 1'b0;
      end
    endcase
  end

  assign channel_hold_set = hold_mask;

  // CORDIC angle path; x and y are kept in range and rate
  logic cordic_load;
  logic cordic_advance;
  logic cordic_positive;
  logic cordic_negate;
  logic cordic_last;

  cordic_rotation u_cordic (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (cordic_load),
    .turns    (accumulator[51:20]),
    .advance  (cordic_advance),
    .positive (cordic_positive),
    .negate   (cordic_negate),
    .last     (cordic_last),
    .factor   (cordic_factor)
  );

  assign cordic_load = program_step == P_TURNS_WAIT && !mul_busy;
  assign cordic_advance = program_step == P_CORDIC_NEXT;

  // Rotation pairs (u, w): roll (y, z), pitch (z, x), heading (x, y)
  logic [1:0] pair_u;
  logic [1:0] pair_w;

  assign pair_u = (angle == 2'd0) ? 2'd1 : (angle == 2'd1) ? 2'd2 : 2'd0;
  assign pair_w = (angle == 2'd0) ? 2'd2 : (angle == 2'd1) ? 2'd0 : 2'd1;

  // Next enabled channel at or after the current one
  logic more_channels;

  assign more_channels = (predicted_channels & (32'hFFFF_FFFF << channel)) != 32'd0;

  // Steps that read the accumulator or a word in flight wait for it
  logic ready;

  always_comb begin
    case (program_step)
      P_TURNS_WAIT, P_OFFSET, P_RATE, P_KEEP_D_SQUARED, P_CURVE, P_RANGE, P_LINE_SPEED,
      P_SPEED, P_GEOMETRIC, P_PHASE: begin
        ready = !mul_busy;
      end
      P_COMPARE_WAIT, P_REFERENCE, P_RATE_REFERENCE, P_ACCEL_D, P_RATE_D, P_VEL_X: begin
        ready = geom_reads_idle;
      end
      default: begin
        ready = 1'b1;
      end
    endcase
  end

  // Multiplier operands, RAM reads and views of each step. The NCO stage and rows never
  // meet the program.
  logic       pred_read;
  logic       pred_write;
  logic [7:0] pred_program_addr;

  always_comb begin
    mul_valid = 1'b0;
    mul_load = 1'b0;
    mul_subtract = 1'b0;
    mul_bias = BIAS_ZERO;
    a_select = A_ZERO;
    b_select = B_ZERO;
    state_index = 4'd0;
    view_select = V_WRAP_0;
    geom_read = 1'b0;
    geom_read_addr = {active_page, channel, 2'd0};
    geom_read_tag = G_WORD;
    pred_read = 1'b0;
    pred_write = 1'b0;
    pred_program_addr = {ROTATED_WORDS, antenna, component};

    if (nco_mul_valid) begin
      mul_valid = 1'b1;
      mul_load = 1'b1;
      a_select = A_NCO_RATE;
      b_select = B_NCO_COUNT;
    end else if (row_req && !row_busy) begin
      geom_read = 1'b1;
      geom_read_addr = {active_page, row_slot[5:1], 2'd0};
    end else if (row_busy) begin
      view_select = V_SATURATE_22;
      if (row_step == 4'd1) begin
        geom_read = 1'b1;
        geom_read_addr = {active_page, row_channel, 2'd1};
        geom_read_tag = G_Z;
      end
      // Baseline components z, y, x, z, y, x for the products two steps later
      pred_read = row_rotated && row_step >= 4'd1 && row_step <= 4'd6;
      case (row_step)
        4'd1, 4'd4: pred_program_addr = {ROTATED_WORDS, row_antenna, 2'd2};
        4'd2, 4'd5: pred_program_addr = {ROTATED_WORDS, row_antenna, 2'd1};
        default: pred_program_addr = {ROTATED_WORDS, row_antenna, 2'd0};
      endcase
      // e_y r_z - e_z r_y, e_z r_x - e_x r_z, e_x r_y - e_y r_x, rounded by >>> 22
      mul_valid = row_step >= 4'd3 && row_step <= 4'd8;
      mul_load = row_step == 4'd3 || row_step == 4'd5 || row_step == 4'd7;
      mul_subtract = row_step == 4'd4 || row_step == 4'd6 || row_step == 4'd8;
      mul_bias = BIAS_HALF_22;
      b_select = row_rotated ? B_PRED : B_ZERO;
      case (row_step)
        4'd3, 4'd8: a_select = row_rotated ? A_LOS_Y : A_ZERO;
        4'd4, 4'd5: a_select = row_rotated ? A_LOS_Z : A_ZERO;
        default: a_select = row_rotated ? A_LOS_X : A_ZERO;
      endcase
    end else begin
      case (program_step)
        // Satellite numbers of the old and the new page
        P_COMPARE_OLD: begin
          geom_read = 1'b1;
          geom_read_addr = {!active_page, channel, 2'd3};
        end
        P_COMPARE_NEW: begin
          geom_read = 1'b1;
          geom_read_addr = {active_page, channel, 2'd3};
          geom_read_tag = G_COMPARE;
        end

        // Baselines into the RAM, then each pair rotated in place
        P_COPY_WRITE: begin
          pred_write = 1'b1;
        end
        P_TURNS: begin
          mul_valid = 1'b1;
          mul_load = 1'b1;
          mul_bias = BIAS_HALF_20;
          a_select = A_INV_TWO_PI;
          b_select = B_STATE;
          state_index = 4'(angle);
        end

        // x -= y >>> i as ceil((x 2^30 - y 2^(30-i)) / 2^30), y += x >>> i as a floor, or
        // the other way round for a negative angle
        P_CORDIC_X_LOAD: begin
          mul_valid = 1'b1;
          mul_load = 1'b1;
          mul_bias = cordic_positive ? BIAS_CEILING_30 : BIAS_ZERO;
          a_select = A_RANGE;
          b_select = B_ONE_Q30;
        end
        P_CORDIC_X_SHIFT: begin
          mul_valid = 1'b1;
          mul_subtract = cordic_positive;
          a_select = A_RATE;
          b_select = B_CORDIC;
        end
        P_CORDIC_Y_LOAD: begin
          mul_valid = 1'b1;
          mul_load = 1'b1;
          mul_bias = cordic_positive ? BIAS_ZERO : BIAS_CEILING_30;
          a_select = A_RATE;
          b_select = B_ONE_Q30;
        end
        P_CORDIC_Y_SHIFT: begin
          mul_valid = 1'b1;
          mul_subtract = !cordic_positive;
          a_select = A_RANGE;
          b_select = B_CORDIC;
          view_select = V_WRAP_30;
        end
        P_CORDIC_NEXT: begin
          view_select = V_WRAP_30;
        end

        // u' = c u - s w and w' = s u + c w, rounded by >>> 30; a negated angle flips every
        // product
        P_ROTATE_READ_U: begin
          pred_read = 1'b1;
          pred_program_addr = {ROTATED_WORDS, antenna, pair_u};
        end
        P_ROTATE_READ_W: begin
          pred_read = 1'b1;
          pred_program_addr = {ROTATED_WORDS, antenna, pair_w};
        end
        P_ROTATE_CU: begin
          pred_read = 1'b1;
          pred_program_addr = {ROTATED_WORDS, antenna, pair_u};
          mul_valid = 1'b1;
          mul_load = 1'b1;
          mul_subtract = cordic_negate;
          mul_bias = BIAS_HALF_30;
          a_select = A_RANGE;
          b_select = B_PRED;
        end
        P_ROTATE_SW: begin
          pred_read = 1'b1;
          pred_program_addr = {ROTATED_WORDS, antenna, pair_w};
          mul_valid = 1'b1;
          mul_subtract = !cordic_negate;
          a_select = A_RATE;
          b_select = B_PRED;
        end
        P_ROTATE_SU: begin
          mul_valid = 1'b1;
          mul_load = 1'b1;
          mul_subtract = cordic_negate;
          mul_bias = BIAS_HALF_30;
          a_select = A_RATE;
          b_select = B_PRED;
        end
        P_ROTATE_CW: begin
          mul_valid = 1'b1;
          mul_subtract = cordic_negate;
          a_select = A_RANGE;
          b_select = B_PRED;
          view_select = V_SATURATE_30;
        end
        P_ROTATE_WRITE_U: begin
          pred_write = 1'b1;
          pred_program_addr = {ROTATED_WORDS, antenna, pair_u};
        end
        P_ROTATE_KEEP_W: begin
          view_select = V_SATURATE_30;
        end
        P_ROTATE_WRITE_W: begin
          pred_write = 1'b1;
          pred_program_addr = {ROTATED_WORDS, antenna, pair_w};
        end

        // Offset d = E + 1 - reference epoch, wrapped and held to 16 bits
        P_READ_REFERENCE: begin
          geom_read = 1'b1;
          geom_read_addr = {active_page, channel, 2'd3};
        end
        P_EPOCH: begin
          mul_valid = 1'b1;
          mul_load = 1'b1;
          mul_bias = BIAS_ONE;
          a_select = A_ONE;
          b_select = B_EPOCH;
        end
        P_REFERENCE: begin
          geom_read = ready;
          geom_read_addr = {active_page, channel, 2'd1};
          geom_read_tag = G_WORD_Z;
          mul_valid = ready;
          mul_subtract = 1'b1;
          a_select = A_LOS_X;
          b_select = B_ONE;
        end
        P_OFFSET: begin
          view_select = V_OFFSET;
        end

        // Rate: (rr 2^20 + acc d) >>> 20, saturated
        P_RATE_REFERENCE: begin
          geom_read = ready;
          geom_read_addr = {active_page, channel, 2'd2};
          mul_valid = ready;
          mul_load = 1'b1;
          a_select = A_LOS_Y;
          b_select = B_ONE_Q20;
        end
        P_ACCEL_D: begin
          mul_valid = ready;
          a_select = A_LOS_Y;
          b_select = B_OFFSET;
        end
        P_RATE: begin
          view_select = V_SATURATE_20;
        end

        // Range: range_ref + rr d + (acc d^2) >>> 21, wrapped
        P_D_SQUARED: begin
          mul_valid = 1'b1;
          mul_load = 1'b1;
          a_select = A_SCRATCH;
          b_select = B_OFFSET;
        end
        P_ACCEL_D_SQUARED: begin
          mul_valid = 1'b1;
          mul_load = 1'b1;
          a_select = A_LOS_Y;
          b_select = B_SCRATCH;
        end
        P_CURVE: begin
          view_select = V_WRAP_21;
        end
        P_RANGE_CURVE: begin
          mul_valid = 1'b1;
          mul_load = 1'b1;
          a_select = A_SCRATCH;
          b_select = B_ONE;
        end
        P_RANGE_REFERENCE: begin
          geom_read = 1'b1;
          geom_read_addr = {active_page, channel, 2'd1};
          mul_valid = 1'b1;
          a_select = A_LOS_X;
          b_select = B_ONE;
        end
        P_RATE_D: begin
          mul_valid = ready;
          a_select = A_LOS_Y;
          b_select = B_OFFSET;
        end
        P_RANGE: begin
          geom_read = ready;
          geom_read_addr = {active_page, channel, 2'd0};
        end

        // Geometric rate: rate - round(u T >>> 32), u = sat(round(e . vel >>> 30)) - drift,
        // formed as ceil((2 rate 2^31 - u T - 2^31) / 2^32)
        P_VEL_X: begin
          mul_valid = ready;
          mul_load = 1'b1;
          mul_bias = BIAS_HALF_30;
          a_select = A_LOS_X;
          b_select = B_STATE;
          state_index = 4'(STATE_VEL0);
        end
        P_VEL_Y: begin
          mul_valid = 1'b1;
          a_select = A_LOS_Y;
          b_select = B_STATE;
          state_index = 4'(STATE_VEL0 + 1);
        end
        P_VEL_Z: begin
          mul_valid = 1'b1;
          a_select = A_LOS_Z;
          b_select = B_STATE;
          state_index = 4'(STATE_VEL0 + 2);
        end
        P_LINE_SPEED: begin
          view_select = V_SATURATE_30;
        end
        P_SPEED_LOAD: begin
          mul_valid = 1'b1;
          mul_load = 1'b1;
          a_select = A_SCRATCH;
          b_select = B_ONE_Q30;
        end
        P_DRIFT: begin
          mul_valid = 1'b1;
          mul_subtract = 1'b1;
          a_select = A_ONE_Q30;
          b_select = B_STATE;
          state_index = 4'(STATE_DRIFT);
        end
        P_SPEED: begin
          view_select = V_SATURATE_30;
        end
        P_RATE_HIGH: begin
          mul_valid = 1'b1;
          mul_load = 1'b1;
          mul_bias = BIAS_CEILING_31;
          a_select = A_RATE;
          b_select = B_ONE_Q31;
        end
        P_RATE_LOW: begin
          mul_valid = 1'b1;
          a_select = A_RATE;
          b_select = B_ONE_Q31;
        end
        P_PER_EPOCH: begin
          mul_valid = 1'b1;
          mul_subtract = 1'b1;
          a_select = A_SCRATCH;
          b_select = B_SECONDS;
        end
        P_GEOMETRIC: begin
          view_select = V_SATURATE_32;
        end

        // Phase of each antenna: ceil(((range + bias) 2^30 - e . (pos + r_a) - 2^29) / 2^30),
        // wrapped
        P_PHASE_RANGE: begin
          mul_valid = 1'b1;
          mul_load = 1'b1;
          mul_bias = BIAS_CEILING_29;
          a_select = A_RANGE;
          b_select = B_ONE_Q30;
        end
        P_PHASE_BIAS: begin
          mul_valid = 1'b1;
          a_select = A_ONE_Q30;
          b_select = B_STATE;
          state_index = 4'(STATE_BIAS);
        end
        P_POS_X: begin
          mul_valid = 1'b1;
          mul_subtract = 1'b1;
          a_select = A_LOS_X;
          b_select = B_STATE;
          state_index = 4'(STATE_POS0);
        end
        P_POS_Y: begin
          pred_read = antenna != 2'd0;
          pred_program_addr = {ROTATED_WORDS, antenna, 2'd0};
          mul_valid = 1'b1;
          mul_subtract = 1'b1;
          a_select = A_LOS_Y;
          b_select = B_STATE;
          state_index = 4'(STATE_POS0 + 1);
        end
        P_POS_Z: begin
          pred_read = antenna != 2'd0;
          pred_program_addr = {ROTATED_WORDS, antenna, 2'd1};
          mul_valid = 1'b1;
          mul_subtract = 1'b1;
          a_select = A_LOS_Z;
          b_select = B_STATE;
          state_index = 4'(STATE_POS0 + 2);
        end
        P_ANTENNA_X: begin
          pred_read = antenna != 2'd0;
          pred_program_addr = {ROTATED_WORDS, antenna, 2'd2};
          mul_valid = antenna != 2'd0;
          mul_subtract = 1'b1;
          a_select = A_LOS_X;
          b_select = B_PRED;
        end
        P_ANTENNA_Y: begin
          mul_valid = antenna != 2'd0;
          mul_subtract = 1'b1;
          a_select = A_LOS_Y;
          b_select = B_PRED;
        end
        P_ANTENNA_Z: begin
          mul_valid = antenna != 2'd0;
          mul_subtract = 1'b1;
          a_select = A_LOS_Z;
          b_select = B_PRED;
        end
        P_PHASE: begin
          view_select = V_WRAP_30;
        end
        P_WRITE: begin
          pred_write = 1'b1;
          pred_program_addr = {1'b0, channel, antenna};
        end
        default: begin
        end
      endcase
    end
  end

  // Program steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      program_step <= P_IDLE;
      channel <= 5'd0;
      antenna <= 2'd0;
      angle <= 2'd0;
      component <= 2'd0;
      hold_mask <= 32'd0;
      predict_done <= 1'b0;
      channel_hold_set_valid <= 1'b0;
      rotated_valid <= 1'b0;
    end else begin
      predict_done <= 1'b0;
      channel_hold_set_valid <= 1'b0;
      if (ready && program_step == P_COMPARE_WAIT && los_x[7:0] != los_y[7:0]) begin
        hold_mask[channel] <= 1'b1;
      end
      if (mbist_busy) begin
        rotated_valid <= 1'b0;
      end
      if (ready) begin
        case (program_step)
          P_IDLE: begin
            if (predict_start) begin
              hold_mask <= 32'd0;
              channel <= 5'd0;
              antenna <= 2'd1;
              angle <= 2'd0;
              component <= 2'd0;
              program_step <= page_switch ? P_COMPARE_OLD : P_COPY_LOAD;
            end
          end

          P_COMPARE_OLD: begin
            program_step <= P_COMPARE_NEW;
          end
          P_COMPARE_NEW: begin
            program_step <= P_COMPARE_WAIT;
          end
          P_COMPARE_WAIT: begin
            channel <= channel + 5'd1;
            program_step <= (channel == 5'd31) ? P_COMPARE_DONE : P_COMPARE_OLD;
          end
          P_COMPARE_DONE: begin
            channel_hold_set_valid <= 1'b1;
            program_step <= P_COPY_LOAD;
          end

          P_COPY_LOAD: begin
            program_step <= P_COPY_WRITE;
          end
          P_COPY_WRITE: begin
            component <= component + 2'd1;
            program_step <= P_COPY_LOAD;
            if (component == 2'd2) begin
              component <= 2'd0;
              antenna <= antenna + 2'd1;
              if (antenna == 2'd3) begin
                antenna <= 2'd1;
                program_step <= P_TURNS;
              end
            end
          end

          P_TURNS: begin
            program_step <= P_TURNS_WAIT;
          end
          P_TURNS_WAIT: begin
            program_step <= P_CORDIC_X_LOAD;
          end
          P_CORDIC_X_LOAD: begin
            program_step <= P_CORDIC_X_SHIFT;
          end
          P_CORDIC_X_SHIFT: begin
            program_step <= P_CORDIC_Y_LOAD;
          end
          P_CORDIC_Y_LOAD: begin
            program_step <= P_CORDIC_Y_SHIFT;
          end
          P_CORDIC_Y_SHIFT: begin
            program_step <= P_CORDIC_WAIT;
          end
          P_CORDIC_WAIT: begin
            program_step <= P_CORDIC_NEXT;
          end
          P_CORDIC_NEXT: begin
            program_step <= cordic_last ? P_ROTATE_READ_U : P_CORDIC_X_LOAD;
          end

          P_ROTATE_READ_U: begin
            program_step <= P_ROTATE_READ_W;
          end
          P_ROTATE_READ_W: begin
            program_step <= P_ROTATE_CU;
          end
          P_ROTATE_CU: begin
            program_step <= P_ROTATE_SW;
          end
          P_ROTATE_SW: begin
            program_step <= P_ROTATE_SU;
          end
          P_ROTATE_SU: begin
            program_step <= P_ROTATE_CW;
          end
          P_ROTATE_CW: begin
            program_step <= P_ROTATE_WRITE_U;
          end
          P_ROTATE_WRITE_U: begin
            program_step <= P_ROTATE_KEEP_W;
          end
          P_ROTATE_KEEP_W: begin
            program_step <= P_ROTATE_WRITE_W;
          end
          P_ROTATE_WRITE_W: begin
            antenna <= antenna + 2'd1;
            program_step <= P_ROTATE_READ_U;
            if (antenna == 2'd3) begin
              antenna <= 2'd1;
              angle <= angle + 2'd1;
              program_step <= P_TURNS;
              if (angle == 2'd2) begin
                rotated_valid <= 1'b1;
                channel <= 5'd0;
                program_step <= P_CHANNEL;
              end
            end
          end

          P_CHANNEL: begin
            antenna <= 2'd0;
            if (!more_channels) begin
              program_step <= P_FINISH;
            end else if (!predicted_channels[channel]) begin
              channel <= channel + 5'd1;
            end else begin
              program_step <= P_READ_REFERENCE;
            end
          end
          P_READ_REFERENCE: begin
            program_step <= P_EPOCH;
          end
          P_EPOCH: begin
            program_step <= P_REFERENCE;
          end
          P_REFERENCE: begin
            program_step <= P_OFFSET;
          end
          P_OFFSET: begin
            program_step <= P_RATE_REFERENCE;
          end
          P_RATE_REFERENCE: begin
            program_step <= P_ACCEL_D;
          end
          P_ACCEL_D: begin
            program_step <= P_RATE;
          end
          P_RATE: begin
            program_step <= P_D_SQUARED;
          end
          P_D_SQUARED: begin
            program_step <= P_KEEP_D_SQUARED;
          end
          P_KEEP_D_SQUARED: begin
            program_step <= P_ACCEL_D_SQUARED;
          end
          P_ACCEL_D_SQUARED: begin
            program_step <= P_CURVE;
          end
          P_CURVE: begin
            program_step <= P_RANGE_CURVE;
          end
          P_RANGE_CURVE: begin
            program_step <= P_RANGE_REFERENCE;
          end
          P_RANGE_REFERENCE: begin
            program_step <= P_RATE_D;
          end
          P_RATE_D: begin
            program_step <= P_RANGE;
          end
          P_RANGE: begin
            program_step <= P_VEL_X;
          end
          P_VEL_X: begin
            program_step <= P_VEL_Y;
          end
          P_VEL_Y: begin
            program_step <= P_VEL_Z;
          end
          P_VEL_Z: begin
            program_step <= P_LINE_SPEED;
          end
          P_LINE_SPEED: begin
            program_step <= P_SPEED_LOAD;
          end
          P_SPEED_LOAD: begin
            program_step <= P_DRIFT;
          end
          P_DRIFT: begin
            program_step <= P_SPEED;
          end
          P_SPEED: begin
            program_step <= P_RATE_HIGH;
          end
          P_RATE_HIGH: begin
            program_step <= P_RATE_LOW;
          end
          P_RATE_LOW: begin
            program_step <= P_PER_EPOCH;
          end
          P_PER_EPOCH: begin
            program_step <= P_GEOMETRIC;
          end
          P_GEOMETRIC: begin
            program_step <= P_PHASE_RANGE;
          end

          P_PHASE_RANGE: begin
            program_step <= P_PHASE_BIAS;
          end
          P_PHASE_BIAS: begin
            program_step <= P_POS_X;
          end
          P_POS_X: begin
            program_step <= P_POS_Y;
          end
          P_POS_Y: begin
            program_step <= P_POS_Z;
          end
          P_POS_Z: begin
            program_step <= P_ANTENNA_X;
          end
          P_ANTENNA_X: begin
            program_step <= P_ANTENNA_Y;
          end
          P_ANTENNA_Y: begin
            program_step <= P_ANTENNA_Z;
          end
          P_ANTENNA_Z: begin
            program_step <= P_PHASE;
          end
          P_PHASE: begin
            program_step <= P_WRITE;
          end
          P_WRITE: begin
            antenna <= antenna + 2'd1;
            program_step <= P_PHASE_RANGE;
            if (antenna == 2'd3) begin
              channel <= channel + 5'd1;
              program_step <= (channel == 5'd31) ? P_FINISH : P_CHANNEL;
            end
          end

          P_FINISH: begin
            predict_done <= 1'b1;
            program_step <= P_IDLE;
          end

          default: begin
            program_step <= P_IDLE;
          end
        endcase
      end
    end
  end

  assign baseline_shift = program_step == P_COPY_LOAD;

  // Results. Rows write their attitude entries into range, rate and scratch, and the CORDIC
  // its x and y into range and rate.
  always_ff @(posedge clk) begin
    if (program_step == P_COPY_LOAD) begin
      scratch <= baseline_q[0];
    end else if ((row_busy && row_step == 4'd10) || (ready && (program_step == P_OFFSET || program_step == P_KEEP_D_SQUARED
        || program_step == P_CURVE || program_step == P_LINE_SPEED || program_step == P_SPEED || program_step == P_PHASE))
        || program_step == P_ROTATE_CW || program_step == P_ROTATE_KEEP_W) begin
      scratch <= view;
    end
    if (cordic_load) begin
      range <= ROTATE_START;
    end else if ((row_busy && row_step == 4'd6) || (ready && program_step == P_RANGE) || program_step == P_CORDIC_Y_SHIFT) begin
      range <= view;
    end
    if (cordic_load) begin
      rate <= 32'd0;
    end else if ((row_busy && row_step == 4'd8) || (ready && (program_step == P_RATE || program_step == P_GEOMETRIC))
        || program_step == P_CORDIC_NEXT) begin
      rate <= view;
    end
    if (ready && program_step == P_OFFSET) begin
      offset <= view[15:0];
    end
  end

  // ---------------------------------------------------------------------------------------
  // Prediction RAM port: NCO reads and rate step writes, row and program reads and writes

  logic        pred_men;
  logic        pred_wen;
  logic        pred_ren;
  logic [7:0]  pred_addr;
  logic        pred_read_macro;
  logic        pred_read_data;
  logic        pred_nco_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_men <= 1'b0;
      pred_wen <= 1'b0;
      pred_ren <= 1'b0;
      pred_addr <= 8'd0;
      pred_read_macro <= 1'b0;
      pred_read_data <= 1'b0;
      pred_nco_write <= 1'b0;
    end else begin
      pred_men <= (pred_rd_en || pred_wr_en || pred_read || pred_write) && !mbist_busy;
      pred_wen <= pred_wr_en || (!pred_rd_en && !pred_read && pred_write);
      pred_ren <= pred_rd_en || pred_read;
      if (pred_rd_en || pred_wr_en) begin
        pred_addr <= pred_rd_addr;
      end else if (pred_read || pred_write) begin
        pred_addr <= pred_program_addr;
      end
      pred_read_macro <= pred_rd_en;
      pred_read_data <= pred_read_macro;
      pred_nco_write <= pred_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    if (pred_read_data) begin
      pred_rd_data <= pred_dout;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Macros. The data pins take registers that hold until the macro edge: the register
  // port's for geometry and window writes, the results or the NCO stage's rate step for
  // prediction writes.

  sram_1p_256x64 u_geom_ram (
    .clk            (clk),
    .rst_n          (rst_n),
    .men            (geom_men),
    .wen            (geom_wen),
    .ren            (geom_ren),
    .addr           (geom_addr),
    .din            (geo_wdata),
    .bm             ('1),
    .dout           (geom_dout),
    .win_sel        (geom_win_sel),
    .win_wen        (win_wen_q),
    .win_ren        (win_ren_q),
    .win_addr       (win_addr_q),
    .win_wdata      (win_wdata),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_wdata_bit),
    .bist_checker   (bist_checker),
    .bist_port_b    (bist_port_b),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .fail           (geom_bist_fail),
    .fail_addr      (geom_bist_fail_addr),
    .fail_port_b    (geom_bist_fail_port_b)
  );

  sram_1p_256x64 u_pred_ram (
    .clk            (clk),
    .rst_n          (rst_n),
    .men            (pred_men),
    .wen            (pred_wen),
    .ren            (pred_ren),
    .addr           (pred_addr),
    .din            (pred_nco_write ? pred_wr_data : {rate, scratch}),
    .bm             ('1),
    .dout           (pred_dout),
    .win_sel        (pred_win_sel),
    .win_wen        (win_wen_q),
    .win_ren        (win_ren_q),
    .win_addr       (win_addr_q),
    .win_wdata      (win_wdata),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_wdata_bit),
    .bist_checker   (bist_checker),
    .bist_port_b    (bist_port_b),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .fail           (pred_bist_fail),
    .fail_addr      (pred_bist_fail_addr),
    .fail_port_b    (pred_bist_fail_port_b)
  );

endmodule
