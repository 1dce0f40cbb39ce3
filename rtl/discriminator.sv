// Code and carrier measurements of closed sums, one sum at a time. We scan
// the pending flags of the four accumulators round robin and read the three
// taps of a sum. One 50-bit adder with a radix-4 Booth digit per cycle then
// forms the prompt, early and late powers, the variance scale, the normalised
// code ratio by restoring division, and both constant products, while the
// CORDIC finds the prompt angle beside it. The two residual words go to the
// buffer named by the sum's tag. The unit also reports whether any front-end
// work is still tagged with the closed buffer.
module discriminator (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              track_enable,
  input  logic              open_buffer,
  input  logic [1:0][31:0]  buffer_power_ref,
  input  logic [1:0][31:0]  buffer_var_code,
  input  logic [1:0][31:0]  buffer_var_carrier,
  input  logic [1:0][31:0]  buffer_power_min,
  input  logic [31:0]       channel_held,

  input  logic [3:0][31:0]  acc_pending,
  input  logic [3:0][31:0]  acc_pending_tag,
  output logic [3:0]        sum_request,
  output logic [4:0]        sum_channel,
  input  logic [3:0]        sum_accept,
  input  logic [3:0]        sum_valid,
  input  logic [3:0][47:0]  sum_data,

  input  logic [1:0]        input_work_tags,
  input  logic [3:0][1:0]   acc_work_tags,

  output logic              write_valid,
  output logic              write_buffer,
  output logic [7:0]        write_slot,
  output logic [63:0]       write_data,
  output logic              write_keep,
  input  logic              write_ready,

  output logic              closed_pending,
  output logic              disc_active
);

  typedef enum logic [2:0] {
    SCAN,
    REQUEST,
    COLLECT,
    COMPUTE,
    WRITE_CODE,
    WRITE_CARRIER
  } state_t;

  typedef enum logic [3:0] {
    PHASE_PROMPT,
    PHASE_SCALE,
    PHASE_EARLY,
    PHASE_LATE,
    PHASE_TOTAL,
    PHASE_NORMALISE,
    PHASE_ORDER,
    PHASE_SWAP,
    PHASE_SUM,
    PHASE_DIFFERENCE,
    PHASE_DIVIDE,
    PHASE_RATIO,
    PHASE_CODE,
    PHASE_CARRIER
  } phase_t;

  // Booth digits of HALF_CHIP / 8 = 19,205,469, most significant first. A
  // digit is {negative, two, one}.
  localparam logic [15:0][2:0] HALF_CHIP_DIGITS = {9'd0, 39'b001_001_110_001_001_000_001_101_001_001_010_101_001};

  state_t     state;
  phase_t     phase;
  logic [6:0] pointer;
  logic [1:0] antenna;
  logic [4:0] channel;
  logic       tag;
  logic       drop;
  logic [1:0] beat;

  logic        found;
  logic        beat_valid;
  logic [47:0] beat_data;

  assign found = acc_pending[pointer[6:5]][pointer[4:0]];
  assign beat_valid = sum_valid[antenna];
  assign beat_data = sum_data[antenna];

  // Early and late taps; the prompt goes straight into the CORDIC
  logic signed [23:0] early_i;
  logic signed [23:0] early_q;
  logic signed [23:0] late_i;
  logic signed [23:0] late_q;

  always_ff @(posedge clk) begin
    if (state == COLLECT && beat_valid && beat == 2'd0) begin
      early_i <= beat_data[23:0];
      early_q <= beat_data[47:24];
    end
    if (state == COLLECT && beat_valid && beat == 2'd2) begin
      late_i <= beat_data[23:0];
      late_q <= beat_data[47:24];
    end
  end

  // Datapath registers
  // acc carries the powers, the remainder and the products, hold keeps the
  // early power and then the divisor. The quotient register first holds
  // bits 48:31 of Pe + Pl, which say how far both powers move right.
  logic signed [49:0] acc;
  logic [48:0]        hold;
  logic [20:0]        quotient;
  logic [4:0]         count;
  logic [3:0]         index;
  logic               second;
  logic [2:0]         scale;
  logic               ratio_negative;
  logic               ratio_zero;

  // Registered loads of acc and hold
  logic               acc_sum;
  logic               acc_masked;
  logic               acc_doubled_sum;
  logic               acc_left;
  logic               acc_right;
  logic               acc_clear;
  logic               hold_angle;
  logic               hold_sum;
  logic               hold_acc;
  logic               hold_right;

  // Sequence of the compute phases
  // The next phase depends on registers only, never on the adder, so that
  // the adder's controls can be registered one cycle ahead.
  logic       compute;
  logic       last_digit;
  logic       collect_done;
  logic       fits;
  logic       code_done;
  logic       carrier_done;
  logic       scale_found;

  assign compute = state == COMPUTE;
  assign last_digit = index == 4'd0 && (second || phase == PHASE_CODE || phase == PHASE_CARRIER);
  assign collect_done = state == COLLECT && beat_valid && beat == 2'd2;
  assign code_done = state == WRITE_CODE && (drop || write_ready);
  assign carrier_done = state == WRITE_CARRIER && (drop || write_ready);

  phase_t     next_phase;
  logic [3:0] next_index;
  logic       next_second;
  logic       next_digit_step;

  always_comb begin
    next_phase = phase;
    next_index = index;
    next_second = second;
    if (state == COLLECT) begin
      next_phase = PHASE_PROMPT;
      next_index = 4'd11;
      next_second = 1'b0;
    end else if (code_done) begin
      next_phase = PHASE_CARRIER;
      next_index = 4'd15;
      next_second = 1'b0;
    end else if (compute) begin
      case (phase)
        PHASE_PROMPT, PHASE_EARLY, PHASE_LATE, PHASE_CODE, PHASE_CARRIER: begin
          if (phase == PHASE_PROMPT || phase == PHASE_EARLY || phase == PHASE_LATE) begin
            next_second = !second;
            if (second) begin
              next_index = index - 4'd1;
            end
          end else begin
            next_index = index - 4'd1;
          end
          if (last_digit) begin
            next_index = 4'd11;
            next_second = 1'b0;
            case (phase)
              PHASE_PROMPT: next_phase = PHASE_SCALE;
              PHASE_EARLY:  next_phase = PHASE_LATE;
              PHASE_LATE:   next_phase = PHASE_TOTAL;
              default:      next_phase = phase;
            endcase
          end
        end
        PHASE_SCALE: begin
          if (count == 5'd15) begin
            next_phase = PHASE_EARLY;
          end
        end
        PHASE_TOTAL: next_phase = PHASE_NORMALISE;
        PHASE_NORMALISE: begin
          if (acc_right ? quotient[17:1] == '0 : quotient == '0) begin
            next_phase = PHASE_ORDER;
          end
        end
        PHASE_ORDER:      next_phase = PHASE_SWAP;
        PHASE_SWAP:       next_phase = PHASE_SUM;
        PHASE_SUM:        next_phase = PHASE_DIFFERENCE;
        PHASE_DIFFERENCE: next_phase = PHASE_DIVIDE;
        PHASE_DIVIDE: begin
          if (count == 5'd20) begin
            next_phase = PHASE_RATIO;
            next_index = 4'd12;
          end
        end
        PHASE_RATIO: next_phase = PHASE_CODE;
        default: ;
      endcase
    end
  end

  assign next_digit_step = ((compute && !(phase == PHASE_CODE && last_digit)) || collect_done)
                        && (next_phase == PHASE_PROMPT || next_phase == PHASE_EARLY
                            || next_phase == PHASE_LATE || next_phase == PHASE_CODE);

  // Booth digits
  // A digit is registered a cycle before its step, from a pointer that runs
  // one digit step ahead of the sequence: {pair, position, second operand},
  // with pair 0 to 2 the prompt, early and late squares and 3 the code product.
  // It holds over the phases without digits, so it already names the first
  // digit of the next digit phase.
  logic signed [23:0] prompt_i;
  logic signed [23:0] prompt_q;
  logic [1:0]         ahead_pair;
  logic [3:0]         ahead_index;
  logic               ahead_second;
  logic signed [23:0] next_square;
  logic [32:0]        booth_source;
  logic [2:0]         next_window;
  logic [2:0]         next_digit;

  always_ff @(posedge clk) begin
    if (state == SCAN || state == REQUEST || (state == COLLECT && !collect_done)) begin
      ahead_pair <= 2'd0;
      ahead_index <= 4'd11;
      ahead_second <= 1'b0;
    end else if (next_digit_step) begin
      if (ahead_pair == 2'd3) begin
        ahead_index <= ahead_index - 4'd1;
      end else if (!ahead_second) begin
        ahead_second <= 1'b1;
      end else if (ahead_index != '0) begin
        ahead_index <= ahead_index - 4'd1;
        ahead_second <= 1'b0;
      end else begin
        ahead_pair <= ahead_pair + 2'd1;
        ahead_index <= (ahead_pair == 2'd2) ? 4'd12 : 4'd11;
        ahead_second <= 1'b0;
      end
    end
  end

  always_comb begin
    case ({ahead_pair, ahead_second})
      3'b000:  next_square = prompt_i;
      3'b001:  next_square = prompt_q;
      3'b010:  next_square = early_i;
      3'b011:  next_square = early_q;
      3'b100:  next_square = late_i;
      default: next_square = late_q;
    endcase
  end

  assign booth_source = {{8{next_square[23]}}, next_square, 1'b0};
  assign next_window = booth_source[2 * ahead_index +: 3];

  always_comb begin
    if (ahead_pair == 2'd3) begin
      next_digit = ratio_zero ? 3'd0 : HALF_CHIP_DIGITS[ahead_index];
      if (ratio_negative && next_digit[1:0] != 2'd0) begin
        next_digit[2] = !next_digit[2];
      end
    end else begin
      case (next_window)
        3'b001, 3'b010: next_digit = 3'b001;
        3'b011:         next_digit = 3'b010;
        3'b100:         next_digit = 3'b110;
        3'b101, 3'b110: next_digit = 3'b101;
        default:        next_digit = 3'b000;
      endcase
    end
  end

  // Partial product of the next cycle: its digit's magnitude times the square
  // operand or the ratio, complemented for a negative digit, whose +1 comes in
  // as the adder's carry
  logic signed [24:0] next_multiplicand;
  logic signed [25:0] next_partial;
  logic signed [25:0] partial;

  assign next_multiplicand = (ahead_pair == 2'd3) ? {4'd0, quotient} : 25'(next_square);

  always_comb begin
    case (next_digit[1:0])
      2'b10:   next_partial = 26'(next_multiplicand) <<< 1;
      2'b01:   next_partial = 26'(next_multiplicand);
      default: next_partial = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    partial <= next_partial ^ {26{next_digit[2]}};
  end

  // Arctangent of 2^-i times LAMBDA. The carrier product z x LAMBDA is the
  // sum of these with the CORDIC's signs, exact, so z itself is never formed.
  // The constant of the next step is loaded into hold, which is free by then.
  logic [15:0] directions;
  logic [3:0]  angle_index;
  logic [47:0] angle_product;

  assign angle_index = (phase == PHASE_CARRIER) ? index - 4'd1 : 4'd15;

  always_comb begin
    case (angle_index)
      4'd0:   angle_product = 48'd107125611167744;
      4'd1:   angle_product = 48'd63239941033022;
      4'd2:   angle_product = 48'd33414247926059;
      4'd3:   angle_product = 48'd16961593997972;
      4'd4:   angle_product = 48'd8513711225747;
      4'd5:   angle_product = 48'd4261005882705;
      4'd6:   angle_product = 48'd2131022835006;
      4'd7:   angle_product = 48'd1065576466565;
      4'd8:   angle_product = 48'd532796314531;
      4'd9:   angle_product = 48'd266399254719;
      4'd10:  angle_product = 48'd133199727128;
      4'd11:  angle_product = 48'd66599863564;
      4'd12:  angle_product = 48'd33299931782;
      4'd13:  angle_product = 48'd16649965891;
      4'd14:  angle_product = 48'd8325082714;
      default: angle_product = 48'd4162541357;
    endcase
  end

  // Adder
  // sum = x + y + carry, where x is acc, acc << 1, acc << 2 or zero (the
  // first step of the carrier sum starts from zero), and y a
  // partial product, hold or -(POWER_REF << 16), hold complemented to
  // subtract it. The selects are registered one-hot from the next phase.
  logic               x_plain;
  logic               x_shift2;
  logic               x_shift1;
  logic               y_partial;
  logic               y_hold;
  logic               y_reference;
  logic               hold_invert;
  logic               carry;
  logic signed [49:0] x_operand;
  logic signed [49:0] y_operand;
  logic signed [49:0] sum;
  logic [31:0]        power_ref;
  logic               next_square_phase;
  logic               next_hold_invert;

  assign power_ref = buffer_power_ref[tag];
  assign next_square_phase = next_phase == PHASE_PROMPT || next_phase == PHASE_EARLY
                          || next_phase == PHASE_LATE;

  always_comb begin
    case (next_phase)
      PHASE_CARRIER:                      next_hold_invert = directions[next_index];
      PHASE_TOTAL, PHASE_SWAP, PHASE_SUM: next_hold_invert = 1'b0;
      PHASE_DIVIDE:                       next_hold_invert = phase != PHASE_DIVIDE || fits;
      default:                            next_hold_invert = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    x_shift2 <= next_phase == PHASE_CODE || (next_square_phase && !next_second);
    x_shift1 <= next_phase == PHASE_DIFFERENCE;
    x_plain <= !(next_phase == PHASE_CODE || (next_square_phase && !next_second)
                 || next_phase == PHASE_DIFFERENCE || next_phase == PHASE_SWAP
                 || (next_phase == PHASE_CARRIER && phase != PHASE_CARRIER));
    y_partial <= next_square_phase || next_phase == PHASE_CODE;
    y_reference <= next_phase == PHASE_SCALE;
    y_hold <= !(next_square_phase || next_phase == PHASE_CODE || next_phase == PHASE_SCALE);
    hold_invert <= next_hold_invert;
    if (next_square_phase || next_phase == PHASE_CODE) begin
      carry <= next_digit[2];
    end else begin
      carry <= next_hold_invert;
    end
  end

  assign x_operand = ({50{x_plain}} & acc) | ({50{x_shift2}} & (acc <<< 2)) | ({50{x_shift1}} & (acc <<< 1));
  assign y_operand = ({50{y_partial}} & 50'(partial))
                   | ({50{y_hold}} & (50'(hold) ^ {50{hold_invert}}))
                   | ({50{y_reference}} & {2'b11, ~power_ref, 16'hFFFF});

  assign sum = x_operand + y_operand + 50'(carry);
  assign fits = !sum[49];

  // Loads of acc and hold, registered one-hot from the next step so that
  // their selects reach the 50 bits early
  logic next_prompt_last;
  logic next_early_last;
  logic next_scale_last;
  logic next_divide_last;
  logic next_normalise_shift;

  assign next_prompt_last = next_phase == PHASE_PROMPT && next_index == 4'd0 && next_second;
  assign next_early_last = next_phase == PHASE_EARLY && next_index == 4'd0 && next_second;
  assign next_scale_last = phase == PHASE_SCALE && count == 5'd14;
  assign next_divide_last = phase == PHASE_DIVIDE && count == 5'd19;
  // The first normalising cycle only tests the top bits of Pe + Pl, so no
  // shift waits on the adder
  assign next_normalise_shift = phase == PHASE_NORMALISE && next_phase == PHASE_NORMALISE;

  always_ff @(posedge clk) begin
    acc_sum <= (next_square_phase && !next_prompt_last && !next_early_last)
            || next_phase == PHASE_CODE || next_phase == PHASE_CARRIER
            || next_phase == PHASE_DIFFERENCE || (phase == PHASE_ORDER && !fits);
    acc_masked <= next_prompt_last;
    acc_doubled_sum <= next_phase == PHASE_DIVIDE && !next_divide_last;
    acc_left <= phase == PHASE_SCALE && !count[0] && !scale_found && !fits && scale != 3'd7;
    acc_right <= next_normalise_shift;
    acc_clear <= next_early_last || next_scale_last || next_divide_last;
    hold_angle <= next_phase == PHASE_CARRIER || state == WRITE_CODE
               || (compute && phase == PHASE_CODE && last_digit);
    hold_sum <= next_early_last || next_phase == PHASE_SUM;
    hold_acc <= phase == PHASE_ORDER && !fits;
    hold_right <= next_normalise_shift;
  end

  // Datapath update
  // The step counts and flags follow the phase; acc and hold follow their
  // registered loads, which stand only in the compute state.
  always_ff @(posedge clk) begin
    phase <= next_phase;
    index <= next_index;
    second <= next_second;
    if (state == COLLECT) begin
      scale <= '0;
      scale_found <= 1'b0;
    end

    if (state == COLLECT) begin
      acc <= '0;
    end else if (compute) begin
      if (acc_sum) begin
        acc <= sum;
      end
      if (acc_masked) begin
        acc <= {sum[49:16], 16'd0};
      end
      if (acc_doubled_sum) begin
        acc <= sum <<< 1;
      end
      if (acc_left) begin
        acc <= acc <<< 1;
      end
      if (acc_right) begin
        acc <= acc >>> 1;
      end
      if (acc_clear) begin
        acc <= '0;
      end
    end

    if (hold_angle) begin
      hold <= 49'(angle_product);
    end
    if (compute) begin
      if (hold_sum) begin
        hold <= 49'(sum);
      end
      if (hold_acc) begin
        hold <= 49'(acc);
      end
      if (hold_right) begin
        hold <= hold >> 1;
      end
    end

    if (compute) begin
      case (phase)
        PHASE_PROMPT: begin
          if (last_digit) begin
            count <= '0;
          end
        end
        PHASE_SCALE: begin
          // Eight tests on even cycles, each followed by a doubling unless a
          // test has fit or the scale is 7, so no shift waits on the adder
          count <= count + 5'd1;
          if (!count[0] && fits) begin
            scale_found <= 1'b1;
          end
          if (count[0] && !scale_found && scale != 3'd7) begin
            scale <= scale + 3'd1;
          end
        end
        PHASE_TOTAL: quotient <= {3'd0, sum[48:31]};
        PHASE_NORMALISE: begin
          if (acc_right) begin
            quotient <= quotient >> 1;
          end
        end
        PHASE_ORDER: ratio_negative <= !fits;
        PHASE_DIFFERENCE: begin
          ratio_zero <= hold[30:0] == '0;
          count <= '0;
        end
        PHASE_DIVIDE: begin
          // Non-restoring: a negative remainder takes the divisor back at the
          // next step instead of being restored, which gives the same bits
          quotient <= {quotient[19:0], fits};
          count <= count + 5'd1;
        end
        default: ;
      endcase
    end
  end

  // Sum selection and reading
  logic compute_done;

  assign compute_done = compute && phase == PHASE_CODE && last_digit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SCAN;
      pointer <= '0;
      antenna <= '0;
      channel <= '0;
      tag <= 1'b0;
      drop <= 1'b0;
      beat <= '0;
    end else if (!track_enable) begin
      state <= SCAN;
      drop <= 1'b0;
    end else begin
      drop <= drop || (state != SCAN && channel_held[channel]);
      case (state)
        SCAN: begin
          if (found) begin
            state <= REQUEST;
            antenna <= pointer[6:5];
            channel <= pointer[4:0];
            tag <= acc_pending_tag[pointer[6:5]][pointer[4:0]];
            drop <= 1'b0;
          end else if (|acc_pending) begin
            pointer <= pointer + 7'd1;
          end
        end
        REQUEST: begin
          if (sum_accept[antenna]) begin
            state <= COLLECT;
            beat <= '0;
          end
        end
        COLLECT: begin
          if (beat_valid) begin
            beat <= beat + 2'd1;
            if (beat == 2'd2) begin
              state <= COMPUTE;
            end
          end
        end
        COMPUTE: begin
          if (compute_done) begin
            state <= WRITE_CODE;
          end else if (phase == PHASE_CARRIER && last_digit) begin
            state <= WRITE_CARRIER;
          end
        end
        WRITE_CODE: begin
          if (code_done) begin
            state <= COMPUTE;
          end
        end
        default: begin
          if (carrier_done) begin
            state <= SCAN;
            pointer <= {antenna, channel} + 7'd1;
          end
        end
      endcase
    end
  end

  always_comb begin
    sum_request = '0;
    sum_request[antenna] = state == REQUEST;
  end

  assign sum_channel = channel;

  // Carrier angle; the CORDIC starts once the prompt power is formed
  logic cordic_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_start <= 1'b0;
    end else begin
      cordic_start <= compute && phase == PHASE_PROMPT && last_digit;
    end
  end

  cordic_vectoring u_cordic (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (state == COLLECT && beat_valid && beat == 2'd1),
    .in_i       (beat_data[23:0]),
    .in_q       (beat_data[47:24]),
    .start      (cordic_start),
    .vector_i   (prompt_i),
    .vector_q   (prompt_q),
    .directions (directions)
  );

  // Variance: the register of the result's buffer times 2^scale, saturated
  localparam logic [31:0] VARIANCE_LIMIT = 32'h7FFF_FFFF;

  logic [31:0] variance;
  logic [38:0] variance_scaled;
  logic [31:0] variance_limited;

  assign variance = (state == WRITE_CARRIER) ? buffer_var_carrier[tag] : buffer_var_code[tag];
  assign variance_scaled = 39'(variance) << scale;
  assign variance_limited = (variance_scaled[38:31] != '0) ? VARIANCE_LIMIT : {1'b0, variance_scaled[30:0]};

  // Residual buffer writes: the code word ends at bit 18 of the product with
  // HALF_CHIP / 8, the carrier word at bit 32 of z x LAMBDA
  assign write_valid = !drop && (state == WRITE_CODE || state == WRITE_CARRIER);
  assign write_buffer = tag;
  assign write_slot = {antenna, channel, state == WRITE_CARRIER};
  assign write_data = (state == WRITE_CARRIER) ? {variance_limited, {14{acc[49]}}, acc[49:32]}
                                               : {variance_limited, acc[49:18]};

  // Power floor: in the first cycle of the scale phase acc holds Pp << 16, with bits 49:48
  // zero. The sum is kept if Pp is at or above the floor of its buffer; the bit holds until
  // the carrier word is written.
  logic keep;

  always_ff @(posedge clk) begin
    if (compute && phase == PHASE_SCALE && count == 5'd0) begin
      keep <= acc[47:16] >= buffer_power_min[tag];
    end
  end

  assign write_keep = keep;

  // Closed-buffer work
  logic [1:0] work_tags;

  always_comb begin
    work_tags = input_work_tags;
    for (int a = 0; a < 4; a++) begin
      work_tags = work_tags | acc_work_tags[a];
    end
    if (state != SCAN) begin
      work_tags[tag] = 1'b1;
    end
  end

  assign closed_pending = work_tags[!open_buffer];

  // Clock request
  assign disc_active = state != SCAN || |acc_pending;

endmodule
