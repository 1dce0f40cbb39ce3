// Code and carrier measurements of closed sums, one sum at a time. We scan
// the pending flags of the four accumulators round robin, read the three taps
// of a sum, and run a fixed schedule: six squares on the shared multiplier,
// the normalising shift, the 21-step divider for the code ratio, the CORDIC
// arctangent of the prompt vector, and the variance scale. The two residual
// words go to the buffer named by the sum's tag. The unit also reports
// whether any front-end work is still tagged with the closed buffer.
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

  typedef enum logic [1:0] {
    PHASE_SQUARES,
    PHASE_NORMALISE,
    PHASE_DIVIDE,
    PHASE_PRODUCT
  } phase_t;

  // Fixed points of the compute schedule, in cycles from its start: the
  // squares leave the multiplier from cycle 3 to 8, and the CORDIC started at
  // cycle 0 is done at cycle 17.
  localparam int STEP_NORMALISE = 8;
  localparam int STEP_SCALE = 9;
  localparam int STEP_CARRIER = 17;

  state_t     state;
  phase_t     phase;
  logic [5:0] step;
  logic [6:0] pointer;
  logic [1:0] antenna;
  logic [4:0] channel;
  logic       tag;
  logic       drop;
  logic [1:0] beat;

  // Taps of the sum
  logic signed [23:0] early_i;
  logic signed [23:0] early_q;
  logic signed [23:0] prompt_i;
  logic signed [23:0] prompt_q;
  logic signed [23:0] late_i;
  logic signed [23:0] late_q;

  logic        found;
  logic        beat_valid;
  logic [47:0] beat_data;

  assign found = acc_pending[pointer[6:5]][pointer[4:0]];
  assign beat_valid = sum_valid[antenna];
  assign beat_data = sum_data[antenna];

  logic       normalised;
  logic [4:0] divide_count;
  logic       code_start;
  logic       constant_busy;
  logic       compute_done;
  logic       code_done;
  logic       carrier_done;

  assign compute_done = state == COMPUTE && phase == PHASE_PRODUCT && !constant_busy;
  assign code_done = state == WRITE_CODE && (drop || write_ready);
  assign carrier_done = state == WRITE_CARRIER && (drop || write_ready);

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SCAN;
      phase <= PHASE_SQUARES;
      step <= '0;
      divide_count <= '0;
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
              phase <= PHASE_SQUARES;
              step <= '0;
            end
          end
        end
        COMPUTE: begin
          if (step != '1) begin
            step <= step + 6'd1;
          end
          case (phase)
            PHASE_SQUARES: begin
              if (step == 6'(STEP_NORMALISE)) begin
                phase <= PHASE_NORMALISE;
              end
            end
            PHASE_NORMALISE: begin
              if (normalised) begin
                phase <= PHASE_DIVIDE;
                divide_count <= '0;
              end
            end
            PHASE_DIVIDE: begin
              divide_count <= divide_count + 5'd1;
              if (code_start) begin
                phase <= PHASE_PRODUCT;
              end
            end
            default: begin
              if (compute_done) begin
                state <= WRITE_CODE;
              end
            end
          endcase
        end
        WRITE_CODE: begin
          if (code_done) begin
            state <= WRITE_CARRIER;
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

  always_ff @(posedge clk) begin
    if (state == COLLECT && beat_valid) begin
      case (beat)
        2'd0: begin
          early_i <= beat_data[23:0];
          early_q <= beat_data[47:24];
        end
        2'd1: begin
          prompt_i <= beat_data[23:0];
          prompt_q <= beat_data[47:24];
        end
        default: begin
          late_i <= beat_data[23:0];
          late_q <= beat_data[47:24];
        end
      endcase
    end
  end

  always_comb begin
    sum_request = '0;
    sum_request[antenna] = state == REQUEST;
  end

  assign sum_channel = channel;

  // The six squares
  logic        square;
  logic [23:0] square_root;
  logic [47:0] product;

  function automatic logic [23:0] magnitude(logic signed [23:0] value);
    return value[23] ? 24'(-value) : 24'(value);
  endfunction

  always_comb begin
    case (step)
      6'd0:    square_root = magnitude(early_i);
      6'd1:    square_root = magnitude(early_q);
      6'd2:    square_root = magnitude(late_i);
      6'd3:    square_root = magnitude(late_q);
      6'd4:    square_root = magnitude(prompt_i);
      default: square_root = magnitude(prompt_q);
    endcase
  end

  assign square = state == COMPUTE && step < 6'd6;

  discriminator_multiplier u_multiplier (
    .clk    (clk),
    .rst_n  (rst_n),
    .issue  (square),
    .value  (square_root),
    .square (product)
  );

  // Powers, and the normalising shift: early and late move right together
  // until their unshifted sum would fit in 31 bits.
  logic [47:0] power_early;
  logic [47:0] power_late;
  logic [47:0] power_prompt;
  logic [48:0] power_total;

  assign normalised = power_total[48:31] == '0;

  always_ff @(posedge clk) begin
    if (state == COMPUTE) begin
      case (step)
        6'd3: power_early <= product;
        6'd4: power_early <= power_early + product;
        6'd5: power_late <= product;
        6'd6: power_late <= power_late + product;
        6'd7: begin
          power_prompt <= product;
          power_total <= {1'b0, power_early} + {1'b0, power_late};
        end
        6'd8: power_prompt <= power_prompt + product;
        default: ;
      endcase
      if (phase == PHASE_NORMALISE && !normalised) begin
        power_early <= power_early >> 1;
        power_late <= power_late >> 1;
        power_total <= power_total >> 1;
      end
    end
  end

  // Code ratio (Pl - Pe) / (Pl + Pe) in Q.20
  logic [31:0] numerator;
  logic [31:0] numerator_negated;
  logic [30:0] numerator_magnitude;
  logic [31:0] denominator;
  logic        divide_start;
  logic        ratio_negative;
  logic        ratio_zero;
  logic [20:0] quotient;
  logic signed [21:0] ratio;

  // Both differences are formed side by side, so the magnitude costs one add
  assign numerator = {1'b0, power_late[30:0]} - {1'b0, power_early[30:0]};
  assign numerator_negated = {1'b0, power_early[30:0]} - {1'b0, power_late[30:0]};
  assign denominator = {1'b0, power_late[30:0]} + {1'b0, power_early[30:0]};
  assign numerator_magnitude = numerator[31] ? numerator_negated[30:0] : numerator[30:0];
  assign divide_start = state == COMPUTE && phase == PHASE_NORMALISE && normalised;

  always_ff @(posedge clk) begin
    if (divide_start) begin
      ratio_negative <= numerator[31];
      ratio_zero <= denominator == '0;
    end
  end

  restoring_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divide_start),
    .numerator   (numerator_magnitude),
    .denominator (denominator[30:0]),
    .quotient    (quotient)
  );

  assign ratio = ratio_zero ? '0 : ratio_negative ? -22'(quotient) : 22'(quotient);

  // Carrier angle
  logic signed [31:0] angle;

  cordic_vectoring u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (state == COMPUTE && step == 6'd0),
    .in_i  (prompt_i),
    .in_q  (prompt_q),
    .angle (angle)
  );

  // Products with the constants: the carrier angle once the CORDIC is done,
  // then the code ratio once the divider is done
  logic               carrier_start;
  logic signed [49:0] constant_product;

  assign carrier_start = state == COMPUTE && step == 6'(STEP_CARRIER);
  assign code_start = state == COMPUTE && phase == PHASE_DIVIDE && divide_count == 5'd21;

  constant_multiplier u_constant (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (carrier_start || code_start),
    .half_chip    (code_start),
    .multiplicand (code_start ? 32'(ratio) : angle),
    .busy         (constant_busy),
    .product      (constant_product)
  );

  logic [31:0] code_residual;
  logic [31:0] carrier_residual;

  always_ff @(posedge clk) begin
    if (state == COMPUTE && step == 6'(STEP_CARRIER + 7)) begin
      carrier_residual <= 32'(constant_product >>> 32);
    end
  end

  assign code_residual = 32'(constant_product >>> 18);

  // Variance scale: the prompt power doubles until it reaches POWER_REF, at
  // most seven times, and both variances double with it, saturating.
  localparam logic [31:0] VARIANCE_LIMIT = 32'h7FFF_FFFF;

  logic [31:0] power_ref;
  logic [32:0] power_scaled;
  logic [2:0]  scale;
  logic        scaling;
  logic [31:0] code_variance;
  logic [31:0] carrier_variance;

  assign power_ref = buffer_power_ref[tag];

  function automatic logic [31:0] limit(logic [31:0] variance);
    return (variance > VARIANCE_LIMIT) ? VARIANCE_LIMIT : variance;
  endfunction

  function automatic logic [31:0] double(logic [31:0] variance);
    return variance[30] ? VARIANCE_LIMIT : {variance[30:0], 1'b0};
  endfunction

  always_ff @(posedge clk) begin
    if (state == COMPUTE && step == 6'(STEP_SCALE)) begin
      power_scaled <= {1'b0, power_prompt[47:16]};
      scale <= '0;
      code_variance <= limit(buffer_var_code[tag]);
      carrier_variance <= limit(buffer_var_carrier[tag]);
    end else if (scaling && power_scaled < 33'(power_ref) && scale != 3'd7) begin
      power_scaled <= power_scaled << 1;
      scale <= scale + 3'd1;
      code_variance <= double(code_variance);
      carrier_variance <= double(carrier_variance);
    end
  end

  assign scaling = state == COMPUTE && step > 6'(STEP_SCALE);

  // Residual buffer writes
  assign write_valid = !drop && (state == WRITE_CODE || state == WRITE_CARRIER);
  assign write_buffer = tag;
  assign write_slot = {antenna, channel, state == WRITE_CARRIER};
  assign write_data = (state == WRITE_CARRIER) ? {carrier_variance, carrier_residual}
                                               : {code_variance, code_residual};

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
