// Geometry predictor. After the filter it rotates the baselines by the attitude and writes,
// for every enabled channel and antenna, the predicted phase and geometric rate into the
// prediction RAM. All products go through one pipelined multiplier and a wide accumulator,
// stepped by a small program that waits for the multiplier to drain before it reads the
// accumulator. The same multiplier forms measurement rows on a fixed schedule during the
// filter, and the replica catch-up products during the NCO stage.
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
  output logic [31:0]       channel_hold_set,
  output logic              channel_hold_set_valid,

  input  logic              row_req,
  input  logic [7:0]        row_slot,
  output logic              row_valid,
  output logic [6:0][31:0]  row_h,

  input  logic              pred_rd_en,
  input  logic [7:0]        pred_rd_addr,
  output logic [63:0]       pred_rd_data,

  input  logic              nco_mul_valid,
  input  logic [31:0]       nco_mul_rate,
  input  logic [15:0]       nco_mul_count,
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

  localparam logic signed [32:0] INV_TWO_PI = 33'sd683565276;
  localparam logic [31:0] ONE_Q28 = 32'h1000_0000;

  // Accumulator modes carried with each product
  localparam logic [1:0] MODE_LOAD = 2'd0;
  localparam logic [1:0] MODE_ADD = 2'd1;
  localparam logic [1:0] MODE_SUB = 2'd2;
  localparam logic [1:0] MODE_LOAD_SAVED = 2'd3;

  // A chain that ends in a rounded shift starts with half an LSB of that shift in the
  // accumulator, so the rounded result is plain wiring and no adder follows the sum.
  localparam logic [2:0] BIAS_NONE = 3'd0;
  localparam logic [2:0] BIAS_20 = 3'd1;
  localparam logic [2:0] BIAS_22 = 3'd2;
  localparam logic [2:0] BIAS_30 = 3'd3;
  localparam logic [2:0] BIAS_32 = 3'd4;

  // Configuration captured at work start
  logic [8:0][31:0] baseline_q;
  logic [31:0]      epoch_seconds_q;

  always_ff @(posedge clk) begin
    if (config_capture) begin
      baseline_q <= baselines;
      epoch_seconds_q <= epoch_seconds;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predicted_channels <= 32'd0;
    end else if (config_capture) begin
      predicted_channels <= channel_enable;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Multiplier and accumulator

  logic               mul_valid;
  logic [1:0]         mul_mode;
  logic [2:0]         mul_bias;
  logic               mul_for_nco;
  logic signed [32:0] mul_a;
  logic signed [32:0] mul_b;
  logic               product_valid;
  logic [5:0]         product_tag;
  logic signed [65:0] product;

  shared_multiplier #(.TAG_WIDTH(6)) u_multiplier (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (mul_valid),
    .in_tag    ({mul_for_nco, mul_bias, mul_mode}),
    .a         (mul_a),
    .b         (mul_b),
    .out_valid (product_valid),
    .out_tag   (product_tag),
    .product   (product)
  );

  // Three products in flight at most; the program waits until all have landed
  logic [1:0] products_pending;
  logic       multiplier_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      products_pending <= 2'd0;
    end else begin
      products_pending <= products_pending + 2'(mul_valid && !mul_for_nco) - 2'(product_valid && !product_tag[5]);
    end
  end

  assign multiplier_idle = products_pending == 2'd0;

  // One adder serves every mode. A load starts from the rounding bias, and the saved sum
  // already holds its bias, so no mode adds three terms.
  logic signed [67:0] accumulator;
  logic signed [67:0] saved_sum;
  logic signed [67:0] accumulate_base;
  logic signed [67:0] accumulate_operand;
  logic               accumulate;
  logic               restore;

  function automatic logic signed [67:0] bias_value(input logic [2:0] code);
    case (code)
      BIAS_20: return 68'sd1 <<< 19;
      BIAS_22: return 68'sd1 <<< 21;
      BIAS_30: return 68'sd1 <<< 29;
      BIAS_32: return 68'sd1 <<< 31;
      default: return 68'sd0;
    endcase
  endfunction

  assign accumulate = restore || (product_valid && !product_tag[5]);

  always_comb begin
    if (restore || product_tag[1:0] == MODE_LOAD_SAVED) begin
      accumulate_base = saved_sum;
    end else if (product_tag[1:0] == MODE_LOAD) begin
      accumulate_base = bias_value(product_tag[4:2]);
    end else begin
      accumulate_base = accumulator;
    end
    if (restore) begin
      accumulate_operand = 68'sd0;
    end else if (product_tag[1:0] == MODE_SUB) begin
      accumulate_operand = ~68'(product);
    end else begin
      accumulate_operand = 68'(product);
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate) begin
      accumulator <= accumulate_base + accumulate_operand + 68'(!restore && product_tag[1:0] == MODE_SUB);
    end
  end

  // The product register holds a catch-up product for the cycle the NCO stage takes it
  assign nco_mul_done = product_valid && product_tag[5];
  assign nco_mul_product = product[31:0];

  // Views of the accumulator after a shift, saturated to 32 bits
  function automatic logic [31:0] saturate_shift(input logic signed [67:0] value, input int shift);
    logic signed [67:0] shifted;
    shifted = value >>> shift;
    if (shifted[67:31] != {37{shifted[31]}}) begin
      return shifted[67] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
    return shifted[31:0];
  endfunction

  // ---------------------------------------------------------------------------------------
  // Geometry RAM port: program and row reads first, geometry port accesses in free cycles

  logic        geom_men;
  logic        geom_wen;
  logic        geom_ren;
  logic [7:0]  geom_addr;
  logic [63:0] write_data;
  logic [63:0] geom_dout;

  logic        geom_read;
  logic [7:0]  geom_read_addr;
  logic [2:0]  geom_read_tag;

  // Read tags: words 0 to 3 of a channel, the two satellite numbers, a geometry port read
  localparam logic [2:0] TAG_WORD0 = 3'd0;
  localparam logic [2:0] TAG_WORD1 = 3'd1;
  localparam logic [2:0] TAG_WORD2 = 3'd2;
  localparam logic [2:0] TAG_WORD3 = 3'd3;
  localparam logic [2:0] TAG_OLD_SATELLITE = 3'd4;
  localparam logic [2:0] TAG_NEW_SATELLITE = 3'd5;
  localparam logic [2:0] TAG_PORT = 3'd6;

  logic        geo_pending;
  logic        geo_write_q;
  logic [7:0]  geo_addr_q;
  logic        geo_issue;

  assign geo_issue = geo_pending && !geom_read && !mbist_busy;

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
    end else begin
      geom_men <= (geom_read || geo_issue) && !mbist_busy;
      geom_wen <= !geom_read && geo_issue && geo_write_q;
      geom_ren <= geom_read || (geo_issue && !geo_write_q);
      if (geom_read) begin
        geom_addr <= geom_read_addr;
      end else if (geo_issue) begin
        geom_addr <= geo_addr_q;
      end
    end
  end

  // The register port holds its write data until done, and a window command never meets a
  // geometry port access, so one register drives the data pins of both macros.
  always_ff @(posedge clk) begin
    if (geo_issue && geo_write_q) begin
      write_data <= geo_wdata;
    end else if (win_valid) begin
      write_data <= win_wdata;
    end
  end

  // Read data is captured two cycles after the address register is loaded
  logic       geom_read_macro;
  logic       geom_read_data;
  logic [2:0] geom_tag_macro;
  logic [2:0] geom_tag_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geom_read_macro <= 1'b0;
      geom_read_data <= 1'b0;
      geom_tag_macro <= 3'd0;
      geom_tag_data <= 3'd0;
      geo_done <= 1'b0;
    end else begin
      geom_read_macro <= geom_read || (geo_issue && !geo_write_q);
      geom_tag_macro <= geom_read ? geom_read_tag : TAG_PORT;
      geom_read_data <= geom_read_macro;
      geom_tag_data <= geom_tag_macro;
      geo_done <= (geo_issue && geo_write_q) || (geom_read_data && geom_tag_data == TAG_PORT);
    end
  end

  logic [1:0] geom_reads_pending;
  logic       geom_reads_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geom_reads_pending <= 2'd0;
    end else begin
      geom_reads_pending <= geom_reads_pending + 2'(geom_read) - 2'(geom_read_data && geom_tag_data != TAG_PORT);
    end
  end

  assign geom_reads_idle = geom_reads_pending == 2'd0 && !geom_read;

  // Register window into both macros, only while tracking is stopped

  logic        pred_win_sel;
  logic        geom_win_sel;
  logic        win_wen_q;
  logic        win_ren_q;
  logic [7:0]  win_addr_q;
  logic        win_read_macro;
  logic        win_read_data;
  logic        win_read_geom;
  logic        win_write_done;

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

  // Geometry port and window reads share one data register
  logic [63:0] read_data;

  assign geo_rdata = read_data;
  assign win_rdata = read_data;

  // Channel geometry
  logic [31:0] los_x;
  logic [31:0] los_y;
  logic [31:0] los_z;
  logic [31:0] range_rate;
  logic [31:0] range_ref;
  logic [31:0] range_accel;
  logic [31:0] reference_epoch;
  logic [7:0]  old_satellite;
  logic        satellite_changed;
  logic        los_to_row;

  logic capture_word0;
  logic capture_word1;

  assign capture_word0 = geom_read_data && geom_tag_data == TAG_WORD0;
  assign capture_word1 = geom_read_data && geom_tag_data == TAG_WORD1;

  always_ff @(posedge clk) begin
    if (capture_word0) begin
      los_x <= geom_dout[31:0];
      los_y <= geom_dout[63:32];
    end else if (los_to_row) begin
      los_x <= negate_quarter(los_x);
      los_y <= negate_quarter(los_y);
    end
    if (capture_word1) begin
      los_z <= geom_dout[31:0];
      range_rate <= geom_dout[63:32];
    end else if (los_to_row) begin
      los_z <= negate_quarter(los_z);
    end
    if (geom_read_data && geom_tag_data == TAG_WORD2) begin
      range_ref <= geom_dout[31:0];
      range_accel <= geom_dout[63:32];
    end
    if (geom_read_data && geom_tag_data == TAG_WORD3) begin
      reference_epoch <= geom_dout[31:0];
    end
    if (geom_read_data && geom_tag_data == TAG_OLD_SATELLITE) begin
      old_satellite <= geom_dout[39:32];
    end
    if (geom_read_data && geom_tag_data == TAG_PORT) begin
      read_data <= geom_dout;
    end else if (win_read_macro) begin
      read_data <= win_read_geom ? geom_dout : pred_dout;
    end
  end

  assign satellite_changed = geom_read_data && geom_tag_data == TAG_NEW_SATELLITE && geom_dout[39:32] != old_satellite;

  // -e in Q4.28: round((-e) >>> 2)
  function automatic logic [31:0] negate_quarter(input logic [31:0] value);
    logic signed [33:0] negated;
    negated = -$signed({{2{value[31]}}, value}) + 34'sd2;
    return negated[33:2];
  endfunction

  // ---------------------------------------------------------------------------------------
  // Rotated baselines, antenna 1 to 3, {x, y, z} each; zero until the first prediction

  logic [2:0][2:0][31:0] rotated;

  // ---------------------------------------------------------------------------------------
  // Measurement rows on a fixed schedule: reads at steps 0 and 1, products at steps 3 to 8,
  // the three attitude entries at steps 8, 10 and 12, the row at step 13

  logic        row_busy;
  logic [3:0]  row_step;
  logic [1:0]  row_antenna;
  logic [4:0]  row_channel;
  logic [2:0][31:0] row_att;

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

  always_ff @(posedge clk) begin
    if (row_busy && row_step == 4'd8) begin
      row_att[0] <= saturate_shift(accumulator, 22);
    end
    if (row_busy && row_step == 4'd10) begin
      row_att[1] <= saturate_shift(accumulator, 22);
    end
    if (row_busy && row_step == 4'd12) begin
      row_att[2] <= saturate_shift(accumulator, 22);
    end
  end

  assign los_to_row = row_busy && row_step == 4'd8;

  assign row_h[0] = row_att[0];
  assign row_h[1] = row_att[1];
  assign row_h[2] = row_att[2];
  assign row_h[3] = los_x;
  assign row_h[4] = los_y;
  assign row_h[5] = los_z;
  assign row_h[6] = ONE_Q28;

  // ---------------------------------------------------------------------------------------
  // Prediction program

  typedef enum logic [5:0] {
    P_IDLE,
    P_COMPARE,
    P_COMPARE_DRAIN,
    P_ANGLE,
    P_ANGLE_TURNS,
    P_ANGLE_CORDIC,
    P_ROTATE_CU,
    P_ROTATE_SW,
    P_ROTATE_U,
    P_ROTATE_SU,
    P_ROTATE_CW,
    P_ROTATE_W,
    P_CHANNEL,
    P_READ1,
    P_READ2,
    P_READ3,
    P_OFFSET,
    P_ACCEL_D,
    P_RATE,
    P_D_SQUARED,
    P_KEEP_D_SQUARED,
    P_ACCEL_D_SQUARED,
    P_KEEP_CURVE,
    P_RATE_D,
    P_DISTANCE,
    P_DISTANCE_CURVE,
    P_VEL_X,
    P_VEL_Y,
    P_VEL_Z,
    P_LINE_SPEED,
    P_LINE_SPEED_DRIFT,
    P_PER_EPOCH,
    P_GEOMETRIC_RATE,
    P_POS_X,
    P_POS_Y,
    P_POS_Z,
    P_SAVE,
    P_ANTENNA_X,
    P_ANTENNA_Y,
    P_ANTENNA_Z,
    P_PROJECTION,
    P_PHASE,
    P_WRITE,
    P_FINISH
  } program_t;

  program_t    program_step;
  logic [4:0]  channel;
  logic [1:0]  antenna;
  logic [1:0]  angle;
  logic [1:0]  baseline;
  logic [31:0] epoch_next;
  logic [15:0] offset;
  logic [31:0] scratch;
  logic [31:0] distance;
  logic [31:0] rate;
  logic [31:0] geometric;
  logic [31:0] phase;
  logic [31:0] hold_mask;

  assign channel_hold_set = hold_mask;

  logic        cordic_start;
  logic        cordic_done;
  logic [31:0] sine;
  logic [31:0] cosine;

  cordic_rotation u_cordic (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (cordic_start),
    .turns  (accumulator[51:20]),
    .done   (cordic_done),
    .sine   (sine),
    .cosine (cosine)
  );

  // The satellite compare result belongs to the channel read two cycles earlier
  logic [4:0] compare_channel_macro;
  logic [4:0] compare_channel_data;
  logic [4:0] channel_of_compare;

  always_ff @(posedge clk) begin
    compare_channel_macro <= channel;
    compare_channel_data <= compare_channel_macro;
  end

  assign channel_of_compare = compare_channel_data;

  // The rotations work on baseline 0 in fixed places: u is component 1 and w component 2.
  // Each result is stored turned by one component and the baselines move down one place,
  // so the next baseline comes to place 0, and after three angles every baseline is back in
  // its own place as (x, y, z).
  logic [31:0] rotate_u;
  logic [31:0] rotate_w;

  assign rotate_u = rotated[0][1];
  assign rotate_w = rotated[0][2];

  // Rotated baseline of the antenna of a row or of the antenna loop, zero for antenna 0
  logic [1:0]  select_antenna;
  logic [31:0] antenna_x;
  logic [31:0] antenna_y;
  logic [31:0] antenna_z;

  assign select_antenna = row_busy ? row_antenna : antenna;

  always_comb begin
    antenna_x = 32'd0;
    antenna_y = 32'd0;
    antenna_z = 32'd0;
    if (select_antenna != 2'd0) begin
      antenna_x = rotated[select_antenna - 2'd1][0];
      antenna_y = rotated[select_antenna - 2'd1][1];
      antenna_z = rotated[select_antenna - 2'd1][2];
    end
  end

  // Steps that read the accumulator or the channel words wait for them to settle
  logic ready;

  always_comb begin
    case (program_step)
      P_ANGLE_TURNS, P_ROTATE_U, P_ROTATE_W, P_RATE, P_KEEP_D_SQUARED, P_KEEP_CURVE,
      P_DISTANCE, P_LINE_SPEED, P_GEOMETRIC_RATE, P_SAVE, P_PROJECTION: begin
        ready = multiplier_idle;
      end
      P_OFFSET, P_COMPARE_DRAIN: begin
        ready = geom_reads_idle;
      end
      P_ANGLE_CORDIC: begin
        ready = cordic_done;
      end
      default: begin
        ready = 1'b1;
      end
    endcase
  end

  // Next enabled channel at or after the current one
  logic        more_channels;
  logic [31:0] remaining;

  assign remaining = predicted_channels & (32'hFFFF_FFFF << channel);
  assign more_channels = remaining != 32'd0;

  // Multiplier operands of each step
  always_comb begin
    mul_valid = 1'b0;
    mul_mode = MODE_LOAD;
    mul_bias = BIAS_NONE;
    mul_for_nco = 1'b0;
    mul_a = 33'sd0;
    mul_b = 33'sd0;
    if (nco_mul_valid) begin
      mul_valid = 1'b1;
      mul_for_nco = 1'b1;
      mul_a = {nco_mul_rate[31], nco_mul_rate};
      mul_b = {17'd0, nco_mul_count};
    end else if (row_busy) begin
      mul_valid = row_step >= 4'd3 && row_step <= 4'd8;
      case (row_step)
        4'd3: begin
          mul_bias = BIAS_22;
          mul_a = {los_y[31], los_y};
          mul_b = {antenna_z[31], antenna_z};
        end
        4'd4: begin
          mul_mode = MODE_SUB;
          mul_a = {los_z[31], los_z};
          mul_b = {antenna_y[31], antenna_y};
        end
        4'd5: begin
          mul_bias = BIAS_22;
          mul_a = {los_z[31], los_z};
          mul_b = {antenna_x[31], antenna_x};
        end
        4'd6: begin
          mul_mode = MODE_SUB;
          mul_a = {los_x[31], los_x};
          mul_b = {antenna_z[31], antenna_z};
        end
        4'd7: begin
          mul_bias = BIAS_22;
          mul_a = {los_x[31], los_x};
          mul_b = {antenna_y[31], antenna_y};
        end
        4'd8: begin
          mul_mode = MODE_SUB;
          mul_a = {los_y[31], los_y};
          mul_b = {antenna_x[31], antenna_x};
        end
        default: begin
        end
      endcase
    end else begin
      case (program_step)
        P_ANGLE: begin
          mul_valid = 1'b1;
          mul_bias = BIAS_20;
          mul_a = {state[angle][31], state[angle]};
          mul_b = INV_TWO_PI;
        end
        P_ROTATE_CU: begin
          mul_valid = 1'b1;
          mul_bias = BIAS_30;
          mul_a = {cosine[31], cosine};
          mul_b = {rotate_u[31], rotate_u};
        end
        P_ROTATE_SW: begin
          mul_valid = 1'b1;
          mul_mode = MODE_SUB;
          mul_a = {sine[31], sine};
          mul_b = {rotate_w[31], rotate_w};
        end
        P_ROTATE_SU: begin
          mul_valid = 1'b1;
          mul_bias = BIAS_30;
          mul_a = {sine[31], sine};
          mul_b = {rotate_u[31], rotate_u};
        end
        P_ROTATE_CW: begin
          mul_valid = 1'b1;
          mul_mode = MODE_ADD;
          mul_a = {cosine[31], cosine};
          mul_b = {rotate_w[31], rotate_w};
        end
        P_ACCEL_D: begin
          mul_valid = 1'b1;
          mul_a = {range_accel[31], range_accel};
          mul_b = 33'(signed'(offset));
        end
        P_D_SQUARED: begin
          mul_valid = 1'b1;
          mul_a = 33'(signed'(offset));
          mul_b = 33'(signed'(offset));
        end
        P_ACCEL_D_SQUARED: begin
          mul_valid = 1'b1;
          mul_a = {range_accel[31], range_accel};
          mul_b = {scratch[31], scratch};
        end
        P_RATE_D: begin
          mul_valid = 1'b1;
          mul_a = {range_rate[31], range_rate};
          mul_b = 33'(signed'(offset));
        end
        P_VEL_X: begin
          mul_valid = 1'b1;
          mul_bias = BIAS_30;
          mul_a = {los_x[31], los_x};
          mul_b = {state[STATE_VEL0][31], state[STATE_VEL0]};
        end
        P_VEL_Y: begin
          mul_valid = 1'b1;
          mul_mode = MODE_ADD;
          mul_a = {los_y[31], los_y};
          mul_b = {state[STATE_VEL0 + 1][31], state[STATE_VEL0 + 1]};
        end
        P_VEL_Z: begin
          mul_valid = 1'b1;
          mul_mode = MODE_ADD;
          mul_a = {los_z[31], los_z};
          mul_b = {state[STATE_VEL0 + 2][31], state[STATE_VEL0 + 2]};
        end
        P_PER_EPOCH: begin
          mul_valid = 1'b1;
          mul_bias = BIAS_32;
          mul_a = {scratch[31], scratch};
          mul_b = {1'b0, epoch_seconds_q};
        end
        P_POS_X: begin
          mul_valid = 1'b1;
          mul_bias = BIAS_30;
          mul_a = {los_x[31], los_x};
          mul_b = {state[STATE_POS0][31], state[STATE_POS0]};
        end
        P_POS_Y: begin
          mul_valid = 1'b1;
          mul_mode = MODE_ADD;
          mul_a = {los_y[31], los_y};
          mul_b = {state[STATE_POS0 + 1][31], state[STATE_POS0 + 1]};
        end
        P_POS_Z: begin
          mul_valid = 1'b1;
          mul_mode = MODE_ADD;
          mul_a = {los_z[31], los_z};
          mul_b = {state[STATE_POS0 + 2][31], state[STATE_POS0 + 2]};
        end
        P_ANTENNA_X: begin
          mul_valid = antenna != 2'd0;
          mul_mode = MODE_LOAD_SAVED;
          mul_a = {los_x[31], los_x};
          mul_b = {antenna_x[31], antenna_x};
        end
        P_ANTENNA_Y: begin
          mul_valid = antenna != 2'd0;
          mul_mode = MODE_ADD;
          mul_a = {los_y[31], los_y};
          mul_b = {antenna_y[31], antenna_y};
        end
        P_ANTENNA_Z: begin
          mul_valid = antenna != 2'd0;
          mul_mode = MODE_ADD;
          mul_a = {los_z[31], los_z};
          mul_b = {antenna_z[31], antenna_z};
        end
        default: begin
        end
      endcase
    end
  end

  // Geometry reads of the program
  always_comb begin
    geom_read = 1'b0;
    geom_read_addr = {active_page, channel, 2'd0};
    geom_read_tag = TAG_WORD0;
    if (row_busy || (row_req && !row_busy)) begin
      geom_read = (row_req && !row_busy) || row_step == 4'd1;
      geom_read_addr = (row_req && !row_busy) ? {active_page, row_slot[5:1], 2'd0} : {active_page, row_channel, 2'd1};
      geom_read_tag = (row_req && !row_busy) ? TAG_WORD0 : TAG_WORD1;
    end else begin
      case (program_step)
        P_COMPARE: begin
          geom_read = 1'b1;
          geom_read_addr = {antenna[0] ? active_page : !active_page, channel, 2'd3};
          geom_read_tag = antenna[0] ? TAG_NEW_SATELLITE : TAG_OLD_SATELLITE;
        end
        P_CHANNEL: begin
          geom_read = more_channels && predicted_channels[channel];
          geom_read_addr = {active_page, channel, 2'd0};
          geom_read_tag = TAG_WORD0;
        end
        P_READ1: begin
          geom_read = 1'b1;
          geom_read_addr = {active_page, channel, 2'd1};
          geom_read_tag = TAG_WORD1;
        end
        P_READ2: begin
          geom_read = 1'b1;
          geom_read_addr = {active_page, channel, 2'd2};
          geom_read_tag = TAG_WORD2;
        end
        P_READ3: begin
          geom_read = 1'b1;
          geom_read_addr = {active_page, channel, 2'd3};
          geom_read_tag = TAG_WORD3;
        end
        default: begin
        end
      endcase
    end
  end

  assign restore = program_step == P_ANTENNA_X && antenna == 2'd0;
  assign cordic_start = program_step == P_ANGLE_TURNS && multiplier_idle;

  // d = E + 1 - reference epoch, modulo 2^32, saturated to 16 bits
  logic [31:0] offset_full;
  logic [15:0] offset_saturated;

  assign offset_full = epoch_next - reference_epoch;
  assign offset_saturated = (offset_full[31:15] == {17{offset_full[31]}}) ? offset_full[15:0] : offset_full[31] ? 16'h8000 : 16'h7FFF;

  // Saturating 32-bit sums
  function automatic logic [31:0] add_saturate(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {a[31], a} + {b[31], b};
    if (sum[32] != sum[31]) begin
      return sum[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
    return sum[31:0];
  endfunction

  function automatic logic [31:0] subtract_saturate(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] difference;
    difference = {a[31], a} - {b[31], b};
    if (difference[32] != difference[31]) begin
      return difference[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
    return difference[31:0];
  endfunction

  // Prediction RAM writes
  logic pred_write;

  assign pred_write = program_step == P_WRITE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      program_step <= P_IDLE;
      channel <= 5'd0;
      antenna <= 2'd0;
      angle <= 2'd0;
      baseline <= 2'd0;
      hold_mask <= 32'd0;
      predict_done <= 1'b0;
      channel_hold_set_valid <= 1'b0;
      rotated <= '0;
      epoch_next <= 32'd0;
      offset <= 16'd0;
      scratch <= 32'd0;
      distance <= 32'd0;
      rate <= 32'd0;
      geometric <= 32'd0;
      phase <= 32'd0;
    end else begin
      predict_done <= 1'b0;
      channel_hold_set_valid <= 1'b0;
      if (satellite_changed) begin
        hold_mask[channel_of_compare] <= 1'b1;
      end
      if (ready) begin
        case (program_step)
          P_IDLE: begin
            if (predict_start) begin
              epoch_next <= epoch_count + 32'd1;
              hold_mask <= 32'd0;
              channel <= 5'd0;
              antenna <= 2'd0;
              angle <= 2'd0;
              baseline <= 2'd0;
              program_step <= page_switch ? P_COMPARE : P_ANGLE;
            end
          end

          // Satellite numbers of both pages, old then new, channel by channel
          P_COMPARE: begin
            antenna <= antenna + 2'd1;
            if (antenna[0]) begin
              antenna <= 2'd0;
              channel <= channel + 5'd1;
              if (channel == 5'd31) begin
                program_step <= P_COMPARE_DRAIN;
              end
            end
          end
          P_COMPARE_DRAIN: begin
            channel_hold_set_valid <= 1'b1;
            program_step <= P_ANGLE;
          end

          // Sine and cosine of roll, pitch and heading in turn
          P_ANGLE: begin
            program_step <= P_ANGLE_TURNS;
          end
          P_ANGLE_TURNS: begin
            program_step <= P_ANGLE_CORDIC;
          end
          P_ANGLE_CORDIC: begin
            baseline <= 2'd0;
            if (angle == 2'd0) begin
              rotated <= baseline_q;
            end
            program_step <= P_ROTATE_CU;
          end

          // Rotate the pair of each baseline: u' = c u - s w, w' = s u + c w
          P_ROTATE_CU: begin
            program_step <= P_ROTATE_SW;
          end
          P_ROTATE_SW: begin
            program_step <= P_ROTATE_U;
          end
          P_ROTATE_U: begin
            scratch <= saturate_shift(accumulator, 30);
            program_step <= P_ROTATE_SU;
          end
          P_ROTATE_SU: begin
            program_step <= P_ROTATE_CW;
          end
          P_ROTATE_CW: begin
            program_step <= P_ROTATE_W;
          end
          P_ROTATE_W: begin
            rotated[0] <= rotated[1];
            rotated[1] <= rotated[2];
            rotated[2] <= {rotated[0][0], saturate_shift(accumulator, 30), scratch};
            baseline <= baseline + 2'd1;
            program_step <= P_ROTATE_CU;
            if (baseline == 2'd2) begin
              angle <= angle + 2'd1;
              program_step <= (angle == 2'd2) ? P_CHANNEL : P_ANGLE;
            end
          end

          // Channel words from the active page
          P_CHANNEL: begin
            if (!more_channels) begin
              program_step <= P_FINISH;
            end else if (!predicted_channels[channel]) begin
              channel <= channel + 5'd1;
            end else begin
              program_step <= P_READ1;
            end
          end
          P_READ1: begin
            program_step <= P_READ2;
          end
          P_READ2: begin
            program_step <= P_READ3;
          end
          P_READ3: begin
            program_step <= P_OFFSET;
          end
          P_OFFSET: begin
            offset <= offset_saturated;
            program_step <= P_ACCEL_D;
          end

          // Range rate: rr + (acc d) >>> 20
          P_ACCEL_D: begin
            program_step <= P_RATE;
          end
          P_RATE: begin
            rate <= add_saturate(range_rate, accumulator[51:20]);
            program_step <= P_D_SQUARED;
          end

          // Range: range_ref + rr d + (acc d^2) >>> 21, all modulo 2^32
          P_D_SQUARED: begin
            program_step <= P_KEEP_D_SQUARED;
          end
          P_KEEP_D_SQUARED: begin
            scratch <= accumulator[31:0];
            program_step <= P_ACCEL_D_SQUARED;
          end
          P_ACCEL_D_SQUARED: begin
            program_step <= P_KEEP_CURVE;
          end
          P_KEEP_CURVE: begin
            scratch <= accumulator[52:21];
            program_step <= P_RATE_D;
          end
          P_RATE_D: begin
            program_step <= P_DISTANCE;
          end
          P_DISTANCE: begin
            distance <= range_ref + accumulator[31:0];
            program_step <= P_DISTANCE_CURVE;
          end
          P_DISTANCE_CURVE: begin
            distance <= distance + scratch;
            program_step <= P_VEL_X;
          end

          // Geometric rate: rate - round(((e . vel) - drift) T >>> 32)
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
            scratch <= saturate_shift(accumulator, 30);
            program_step <= P_LINE_SPEED_DRIFT;
          end
          P_LINE_SPEED_DRIFT: begin
            scratch <= subtract_saturate(scratch, state[STATE_DRIFT]);
            program_step <= P_PER_EPOCH;
          end
          P_PER_EPOCH: begin
            program_step <= P_GEOMETRIC_RATE;
          end
          P_GEOMETRIC_RATE: begin
            geometric <= subtract_saturate(rate, accumulator[63:32]);
            program_step <= P_POS_X;
          end

          // e . pos, kept exact for the four antennas
          P_POS_X: begin
            program_step <= P_POS_Y;
          end
          P_POS_Y: begin
            program_step <= P_POS_Z;
          end
          P_POS_Z: begin
            program_step <= P_SAVE;
          end
          P_SAVE: begin
            antenna <= 2'd0;
            program_step <= P_ANTENNA_X;
          end

          // Predicted phase of each antenna: range - round(e . (pos + r_a) >>> 30) + bias
          P_ANTENNA_X: begin
            program_step <= P_ANTENNA_Y;
          end
          P_ANTENNA_Y: begin
            program_step <= P_ANTENNA_Z;
          end
          P_ANTENNA_Z: begin
            program_step <= P_PROJECTION;
          end
          P_PROJECTION: begin
            phase <= distance - accumulator[61:30];
            program_step <= P_PHASE;
          end
          P_PHASE: begin
            phase <= phase + state[STATE_BIAS];
            program_step <= P_WRITE;
          end
          P_WRITE: begin
            antenna <= antenna + 2'd1;
            program_step <= P_ANTENNA_X;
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

  always_ff @(posedge clk) begin
    if (program_step == P_SAVE && multiplier_idle) begin
      saved_sum <= accumulator;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Prediction RAM port: program writes, NCO stage reads

  logic        pred_men;
  logic        pred_wen;
  logic        pred_ren;
  logic [7:0]  pred_addr;
  logic [63:0] pred_dout;
  logic        pred_read_macro;
  logic        pred_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_men <= 1'b0;
      pred_wen <= 1'b0;
      pred_ren <= 1'b0;
      pred_addr <= 8'd0;
      pred_read_macro <= 1'b0;
      pred_read_data <= 1'b0;
    end else begin
      pred_men <= (pred_rd_en || pred_write) && !mbist_busy;
      pred_wen <= !pred_rd_en && pred_write;
      pred_ren <= pred_rd_en;
      if (pred_rd_en) begin
        pred_addr <= pred_rd_addr;
      end else if (pred_write) begin
        pred_addr <= {1'b0, channel, antenna};
      end
      pred_read_macro <= pred_rd_en;
      pred_read_data <= pred_read_macro;
    end
  end

  always_ff @(posedge clk) begin
    if (pred_read_data) begin
      pred_rd_data <= pred_dout;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Macros

  sram_1p_256x64 u_geom_ram (
    .clk            (clk),
    .rst_n          (rst_n),
    .men            (geom_men),
    .wen            (geom_wen),
    .ren            (geom_ren),
    .addr           (geom_addr),
    .din            (write_data),
    .bm             ('1),
    .dout           (geom_dout),
    .win_sel        (geom_win_sel),
    .win_wen        (win_wen_q),
    .win_ren        (win_ren_q),
    .win_addr       (win_addr_q),
    .win_wdata      (write_data),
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

  // The data pins take the result registers, which hold for at least three cycles after
  // the write is issued.
  sram_1p_256x64 u_pred_ram (
    .clk            (clk),
    .rst_n          (rst_n),
    .men            (pred_men),
    .wen            (pred_wen),
    .ren            (pred_ren),
    .addr           (pred_addr),
    .din            ({geometric, phase}),
    .bm             ('1),
    .dout           (pred_dout),
    .win_sel        (pred_win_sel),
    .win_wen        (win_wen_q),
    .win_ren        (win_ren_q),
    .win_addr       (win_addr_q),
    .win_wdata      (write_data),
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
