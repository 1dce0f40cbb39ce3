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

  // Sequence of the compute phases
  logic       compute;
  logic       last_digit;
  logic       scale_done;
  logic       fits;
  logic       code_done;
  logic       carrier_done;

  assign compute = state == COMPUTE;
  assign last_digit = index == 4'd0 && (second || phase == PHASE_CODE || phase == PHASE_CARRIER);
  assign code_done = state == WRITE_CODE && (drop || write_ready);
  assign carrier_done = state == WRITE_CARRIER && (drop || write_ready);

  phase_t     next_phase;
  logic [3:0] next_index;
  logic       next_second;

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
          if (scale_done) begin
            next_phase = PHASE_EARLY;
          end
        end
        PHASE_TOTAL: begin
          next_phase = PHASE_NORMALISE;
        end
        PHASE_NORMALISE: begin
          if (quotient[17:1] == '0) begin
            next_phase = PHASE_ORDER;
          end
        end
        PHASE_ORDER: begin
          next_phase = fits ? PHASE_SUM : PHASE_SWAP;
        end
        PHASE_SWAP: begin
          next_phase = PHASE_SUM;
        end
        PHASE_SUM: begin
          next_phase = PHASE_DIFFERENCE;
        end
        PHASE_DIFFERENCE: begin
          next_phase = PHASE_DIVIDE;
        end
        PHASE_DIVIDE: begin
          if (count == 5'd20) begin
            next_phase = PHASE_CODE;
            next_index = 4'd12;
          end
        end
        default: ;
      endcase
    end
  end

  // Booth digit of the next cycle, registered so that the window select
  // stays off the adder path. Its operand and position follow from this
  // cycle's registers: the other operand of a square pair, the next position
  // after the second, or the first digit of the phase that follows.
  logic signed [23:0] prompt_i;
  logic signed [23:0] prompt_q;
  logic [2:0]         window_operand;
  logic [3:0]         window_index;
  logic               window_code;
  logic signed [23:0] next_square;
  logic [32:0]        booth_source;
  logic [2:0]         next_window;
  logic [2:0]         next_digit;
  logic [2:0]         digit;

  always_comb begin
    window_code = 1'b0;
    window_index = second ? index - 4'd1 : index;
    case (phase)
      PHASE_PROMPT: window_operand = second ? 3'd0 : 3'd1;
      PHASE_EARLY:  window_operand = second ? 3'd2 : 3'd3;
      default:      window_operand = second ? 3'd4 : 3'd5;
    endcase
    if (state == COLLECT) begin
      window_operand = 3'd0;
      window_index = 4'd11;
    end else if (phase == PHASE_SCALE || (phase == PHASE_EARLY && last_digit)) begin
      window_operand = (phase == PHASE_SCALE) ? 3'd2 : 3'd4;
      window_index = 4'd11;
    end else if (phase == PHASE_DIVIDE || phase == PHASE_CODE) begin
      window_code = 1'b1;
      window_index = (phase == PHASE_DIVIDE) ? 4'd12 : index - 4'd1;
    end
  end

  always_comb begin
    case (window_operand)
      3'd0:    next_square = prompt_i;
      3'd1:    next_square = prompt_q;
      3'd2:    next_square = early_i;
      3'd3:    next_square = early_q;
      3'd4:    next_square = late_i;
      default: next_square = late_q;
    endcase
  end

  assign booth_source = {{8{next_square[23]}}, next_square, 1'b0};
  assign next_window = booth_source[2 * window_index +: 3];

  always_comb begin
    case (window_code)
      1'b1: begin
        next_digit = ratio_zero ? 3'd0 : HALF_CHIP_DIGITS[window_index];
        if (ratio_negative && next_digit[1:0] != 2'd0) begin
          next_digit[2] = !next_digit[2];
        end
      end
      default: begin
        case (next_window)
          3'b001, 3'b010: next_digit = 3'b001;
          3'b011:         next_digit = 3'b010;
          3'b100:         next_digit = 3'b110;
          3'b101, 3'b110: next_digit = 3'b101;
          default:        next_digit = 3'b000;
        endcase
      end
    endcase
  end

  // Multiplicand of this cycle
  logic signed [24:0] multiplicand;

  always_comb begin
    case (phase)
      PHASE_PROMPT: multiplicand = 25'(second ? prompt_q : prompt_i);
      PHASE_EARLY:  multiplicand = 25'(second ? early_q : early_i);
      PHASE_LATE:   multiplicand = 25'(second ? late_q : late_i);
      default:      multiplicand = {4'd0, quotient};
    endcase
  end

  // Arctangent of 2^-i times LAMBDA. The carrier product z x LAMBDA is the
  // sum of these with the CORDIC's signs, exact, so z itself is never formed.
  logic [15:0] directions;
  logic [47:0] angle_product;

  always_comb begin
    case (index)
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
  // sum = x + (y ^ invert) + invert, where x is acc, acc << 1, acc << 2 or
  // zero, and y a partial product, an angle product, hold or POWER_REF << 16.
  logic signed [49:0] partial;
  logic signed [49:0] x_operand;
  logic signed [49:0] y_operand;
  logic               invert;
  logic signed [49:0] sum;
  logic [31:0]        power_ref;

  assign power_ref = buffer_power_ref[tag];

  always_comb begin
    case (digit[1:0])
      2'b10:   partial = 50'(multiplicand) <<< 1;
      2'b01:   partial = 50'(multiplicand);
      default: partial = '0;
    endcase
  end

  always_comb begin
    x_operand = acc;
    y_operand = 50'(hold);
    invert = 1'b1;
    case (phase)
      PHASE_PROMPT, PHASE_EARLY, PHASE_LATE, PHASE_CODE: begin
        x_operand = second ? acc : acc <<< 2;
        y_operand = partial;
        invert = digit[2];
      end
      PHASE_CARRIER: begin
        y_operand = 50'(angle_product);
        invert = directions[index];
      end
      PHASE_SCALE: y_operand = {2'b00, power_ref, 16'd0};
      PHASE_SWAP: begin
        x_operand = '0;
        invert = 1'b0;
      end
      PHASE_TOTAL, PHASE_SUM: invert = 1'b0;
      PHASE_DIFFERENCE: x_operand = acc <<< 1;
      default: ;
    endcase
  end

  assign sum = x_operand + (y_operand ^ {50{invert}}) + 50'(invert);
  assign fits = !sum[49];
  assign scale_done = fits || scale == 3'd7;

  // Datapath update
  always_ff @(posedge clk) begin
    phase <= next_phase;
    index <= next_index;
    second <= next_second;
    digit <= next_digit;
    if (state == COLLECT) begin
      scale <= '0;
    end
    if (state == COLLECT || code_done) begin
      acc <= '0;
    end else if (compute) begin
      case (phase)
        PHASE_PROMPT, PHASE_EARLY, PHASE_LATE, PHASE_CODE, PHASE_CARRIER: begin
          acc <= sum;
          if (phase == PHASE_EARLY && last_digit) begin
            hold <= 49'(sum);
            acc <= '0;
          end
          if (phase == PHASE_PROMPT && last_digit) begin
            acc <= {sum[49:16], 16'd0};
          end
        end
        PHASE_SCALE: begin
          if (scale_done) begin
            acc <= '0;
          end else begin
            acc <= acc <<< 1;
            scale <= scale + 3'd1;
          end
        end
        PHASE_TOTAL: quotient <= {3'd0, sum[48:31]};
        PHASE_NORMALISE: begin
          if (quotient != '0) begin
            acc <= acc >>> 1;
            hold <= hold >> 1;
            quotient <= quotient >> 1;
          end
        end
        PHASE_ORDER: ratio_negative <= !fits;
        PHASE_SWAP: begin
          acc <= sum;
          hold <= 49'(acc);
        end
        PHASE_SUM: hold <= 49'(sum);
        PHASE_DIFFERENCE: begin
          acc <= sum;
          ratio_zero <= hold[30:0] == '0;
          count <= '0;
        end
        PHASE_DIVIDE: begin
          acc <= (fits ? sum : acc) <<< 1;
          quotient <= {quotient[19:0], fits};
          count <= count + 5'd1;
          if (count == 5'd20) begin
            acc <= '0;
          end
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
  cordic_vectoring u_cordic (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (state == COLLECT && beat_valid && beat == 2'd1),
    .in_i       (beat_data[23:0]),
    .in_q       (beat_data[47:24]),
    .start      (compute && phase == PHASE_PROMPT && last_digit),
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
