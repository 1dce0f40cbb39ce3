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

  import attitude_pkg::LAMBDA;
  import attitude_pkg::HALF_CHIP;

  typedef enum logic [2:0] {
    SCAN,
    REQUEST,
    COLLECT,
    COMPUTE,
    WRITE_CODE,
    WRITE_CARRIER
  } state_t;

  // Schedule of the compute phase, in cycles from its start
  localparam int STEP_TOTAL = 7;
  localparam int STEP_SHIFT = 8;
  localparam int STEP_DIVIDE = 9;
  localparam int STEP_VARIANCE = 10;
  localparam int STEP_CARRIER = 17;
  localparam int STEP_CODE = STEP_DIVIDE + 22;
  localparam int STEP_END = STEP_CODE + 4;

  state_t     state;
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

  logic compute_done;
  logic code_done;
  logic carrier_done;

  assign compute_done = state == COMPUTE && step == 6'(STEP_END);
  assign code_done = state == WRITE_CODE && (drop || write_ready);
  assign carrier_done = state == WRITE_CARRIER && (drop || write_ready);

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SCAN;
      step <= '0;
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
              step <= '0;
            end
          end
        end
        COMPUTE: begin
          step <= step + 6'd1;
          if (compute_done) begin
            state <= WRITE_CODE;
          end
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

  // Shared multiplier
  function automatic logic [23:0] magnitude(logic signed [23:0] value);
    return value[23] ? 24'(-value) : 24'(value);
  endfunction

  logic               multiply;
  logic signed [31:0] multiply_a;
  logic        [27:0] multiply_b;
  logic signed [59:0] product;
  logic        [23:0] square_root;
  logic signed [21:0] ratio;
  logic signed [31:0] angle;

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

  always_comb begin
    multiply = 1'b0;
    multiply_a = 32'(square_root);
    multiply_b = 28'(square_root);
    if (state == COMPUTE) begin
      if (step < 6'd6) begin
        multiply = 1'b1;
      end else if (step == 6'(STEP_CARRIER)) begin
        multiply = 1'b1;
        multiply_a = angle;
        multiply_b = 28'(LAMBDA);
      end else if (step == 6'(STEP_CODE)) begin
        multiply = 1'b1;
        multiply_a = 32'(ratio);
        multiply_b = 28'(HALF_CHIP);
      end
    end
  end

  discriminator_multiplier u_multiplier (
    .clk     (clk),
    .rst_n   (rst_n),
    .issue   (multiply),
    .a       (multiply_a),
    .b       (multiply_b),
    .product (product)
  );

  // Powers of the early, late and prompt taps
  logic [47:0] power_early;
  logic [47:0] power_late;
  logic [47:0] power_prompt;

  always_ff @(posedge clk) begin
    if (state == COMPUTE) begin
      case (step)
        6'd3: power_early <= 48'(product);
        6'd4: power_early <= power_early + 48'(product);
        6'd5: power_late <= 48'(product);
        6'd6: power_late <= power_late + 48'(product);
        6'd7: power_prompt <= 48'(product);
        6'd8: power_prompt <= power_prompt + 48'(product);
        default: ;
      endcase
    end
  end

  // Normalising shift: the sum of both powers must fit in 31 bits
  logic [48:0] power_total;
  logic [4:0]  shift;
  logic [4:0]  shift_q;

  assign power_total = {1'b0, power_early} + {1'b0, power_late};

  always_comb begin
    shift = '0;
    for (int i = 31; i <= 48; i++) begin
      if (power_total[i]) begin
        shift = 5'(i - 30);
      end
    end
  end

  logic [30:0] early_scaled;
  logic [30:0] late_scaled;

  always_ff @(posedge clk) begin
    if (state == COMPUTE && step == 6'(STEP_TOTAL)) begin
      shift_q <= shift;
    end
    if (state == COMPUTE && step == 6'(STEP_SHIFT)) begin
      early_scaled <= 31'(power_early >> shift_q);
      late_scaled <= 31'(power_late >> shift_q);
    end
  end

  // Code ratio (Pl - Pe) / (Pl + Pe) in Q.20
  logic [31:0] numerator;
  logic [30:0] numerator_magnitude;
  logic [31:0] denominator;
  logic        ratio_negative;
  logic        ratio_zero;
  logic [20:0] quotient;

  assign numerator = {1'b0, late_scaled} - {1'b0, early_scaled};
  assign denominator = {1'b0, late_scaled} + {1'b0, early_scaled};
  assign numerator_magnitude = numerator[31] ? 31'(-numerator) : numerator[30:0];

  always_ff @(posedge clk) begin
    if (state == COMPUTE && step == 6'(STEP_DIVIDE)) begin
      ratio_negative <= numerator[31];
      ratio_zero <= denominator == '0;
    end
  end

  restoring_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (state == COMPUTE && step == 6'(STEP_DIVIDE)),
    .numerator   (numerator_magnitude),
    .denominator (denominator[30:0]),
    .quotient    (quotient)
  );

  assign ratio = ratio_zero ? '0 : ratio_negative ? -22'(quotient) : 22'(quotient);

  // Carrier angle
  cordic_vectoring u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (state == COMPUTE && step == 6'd0),
    .in_i  (prompt_i),
    .in_q  (prompt_q),
    .angle (angle)
  );

  // Residuals
  logic [31:0] code_residual;
  logic [31:0] carrier_residual;

  always_ff @(posedge clk) begin
    if (state == COMPUTE && step == 6'(STEP_CARRIER + 3)) begin
      carrier_residual <= 32'(product >>> 32);
    end
    if (state == COMPUTE && step == 6'(STEP_CODE + 3)) begin
      code_residual <= 32'(product >>> 21);
    end
  end

  // Variance scale from the prompt power
  logic [31:0] power_ref;
  logic [31:0] var_code;
  logic [31:0] var_carrier;
  logic [31:0] prompt_power;
  logic [2:0]  scale;
  logic [2:0]  scale_q;

  assign power_ref = buffer_power_ref[tag];
  assign var_code = buffer_var_code[tag];
  assign var_carrier = buffer_var_carrier[tag];
  assign prompt_power = power_prompt[47:16];

  always_comb begin
    scale = 3'd7;
    for (int k = 7; k >= 1; k--) begin
      if ((39'(prompt_power) << k) >= 39'(power_ref)) begin
        scale = 3'(k);
      end
    end
    if (prompt_power >= power_ref) begin
      scale = 3'd0;
    end
  end

  function automatic logic [31:0] scaled_variance(logic [31:0] variance, logic [2:0] k);
    logic [38:0] wide;
    wide = 39'(variance) << k;
    return (wide > 39'h7FFF_FFFF) ? 32'h7FFF_FFFF : wide[31:0];
  endfunction

  logic [31:0] code_variance;
  logic [31:0] carrier_variance;

  always_ff @(posedge clk) begin
    if (state == COMPUTE && step == 6'(STEP_DIVIDE)) begin
      scale_q <= scale;
    end
    if (state == COMPUTE && step == 6'(STEP_VARIANCE)) begin
      code_variance <= scaled_variance(var_code, scale_q);
      carrier_variance <= scaled_variance(var_carrier, scale_q);
    end
  end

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
