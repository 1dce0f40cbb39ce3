// NCO stage. For every predicted channel and antenna it steers the code and carrier rates by
// the replica phase error, sends the word and stores the new rates and the replicas advanced
// by them, reading the next word's inputs while the current one waits on the link. Channels
// without words advance by their old rates before the send. After an overrun, a catch-up pass
// ahead of the predictor advances every replica over the missed epochs and adds, for the last
// work's words, k epochs of the rate step that each word left in its prediction RAM word.
module nco_stage
  import attitude_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        catch_up_start,
  input  logic        start,
  output logic        done,
  input  logic [31:0] channel_mask,
  input  logic [31:0] elapsed_epochs,
  input  logic [31:0] correction_strobes,
  input  logic        mbist_busy,

  output logic        pred_rd_en,
  output logic        pred_wr_en,
  output logic [7:0]  pred_rd_addr,
  input  logic [63:0] pred_rd_data,
  output logic [63:0] pred_wr_data,

  output logic        nco_mul_valid,
  output logic [31:0] nco_mul_rate,
  output logic [31:0] nco_mul_count,
  input  logic        nco_mul_done,
  input  logic [31:0] nco_mul_product,

  output logic        nco_valid,
  output logic [71:0] nco_data,
  input  logic        nco_ready,
  output logic [31:0] channel_hold_clear,
  output logic        words_taken,

  input  logic        win_valid,
  input  logic        win_write,
  input  logic [3:0]  win_macro,
  input  logic [7:0]  win_addr,
  input  logic [63:0] win_wdata,
  output logic [63:0] win_rdata,
  output logic        win_done,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wdata_bit,
  input  logic        bist_checker,
  input  logic        bist_port_b,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic        bist_fail,
  output logic [7:0]  bist_fail_addr,
  output logic        bist_fail_port_b
);

  typedef enum logic [2:0] {
    N_IDLE,
    N_CATCH_UP,
    N_IDLE_CHANNELS,
    N_SEND,
    N_WAIT,
    N_FINISH
  } pass_t;

  pass_t      pass;
  logic [3:0] step;
  logic [4:0] channel;
  logic [1:0] antenna;

  // Channel walk: each pass serves its own set of channels
  logic [31:0] pass_channels;
  logic        walking;
  logic        member;
  logic        more_channels;
  logic        last_word;
  logic        skip;
  logic        pass_end;

  always_comb begin
    case (pass)
      N_CATCH_UP: pass_channels = '1;
      N_IDLE_CHANNELS: pass_channels = ~channel_mask;
      default: pass_channels = channel_mask;
    endcase
  end

  assign walking = pass == N_CATCH_UP || pass == N_IDLE_CHANNELS || pass == N_SEND;
  assign member = pass_channels[channel];
  assign more_channels = (pass_channels & (32'hFFFF_FFFE << channel)) != 32'd0;
  assign last_word = antenna == 2'd3 && !more_channels;
  assign skip = walking && step == 4'd0 && !member && more_channels;

  // Step numbers
  localparam logic [3:0] CATCH_RATE_CODE = 4'd4;
  localparam logic [3:0] CATCH_ADD_CODE = 4'd5;
  localparam logic [3:0] CATCH_RATE_CARRIER = 4'd6;
  localparam logic [3:0] CATCH_ADD_CARRIER = 4'd7;
  localparam logic [3:0] CATCH_WRITE = 4'd8;
  localparam logic [3:0] IDLE_ADD = 4'd4;
  localparam logic [3:0] SEND_CODE = 4'd3;
  localparam logic [3:0] SEND_LOAD = 4'd4;
  localparam logic [3:0] SEND_ADD = 4'd5;

  logic catch_up;
  logic idle_channels;
  logic sending;
  logic products;
  logic load;
  logic word_loaded;
  logic step_hold;
  logic word_end;

  assign catch_up = pass == N_CATCH_UP;
  assign idle_channels = pass == N_IDLE_CHANNELS;
  assign sending = pass == N_SEND;
  assign products = catch_up;
  assign load = !nco_valid || nco_ready;
  assign word_loaded = sending && step == SEND_LOAD && load;

  always_comb begin
    step_hold = 1'b0;
    if (products && (step == CATCH_ADD_CODE || step == CATCH_ADD_CARRIER)) begin
      step_hold = !nco_mul_done;
    end else if (sending && step == SEND_LOAD) begin
      step_hold = !load;
    end
  end

  assign word_end = (products && step == CATCH_WRITE) || (idle_channels && step == IDLE_ADD)
      || (sending && step == SEND_ADD);

  // A pass whose channels are all behind it ends from step 0
  assign pass_end = (word_end && last_word) || (walking && step == 4'd0 && !member && !more_channels);

  // Hold release for every channel of the work once the word marked last is taken. The pulse
  // shares its cycle with the tracking pulse of a strobe sampled at the transfer's edge, so
  // the hold does not count that strobe, which the correlator sees before the word.
  logic taken;
  logic hold_pulse;
  logic words_sent;

  assign taken = nco_valid && nco_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_pulse <= 1'b0;
      words_sent <= 1'b0;
    end else begin
      hold_pulse <= taken && nco_data[71];
      words_sent <= !start && (words_sent || hold_pulse);
    end
  end

  assign channel_hold_clear = hold_pulse ? channel_mask : 32'd0;
  assign words_taken = hold_pulse;

  // Channels that got words in the last work, whose rate steps the catch-up applies
  logic [31:0] word_channels;
  logic        correct_word;
  logic        correction_turn;
  logic        correction_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_channels <= 32'd0;
    end else if (start) begin
      word_channels <= channel_mask;
    end
  end

  assign correct_word = catch_up && word_channels[channel] && correction_strobes != 32'd0;
  assign correction_next = catch_up && step == CATCH_ADD_CARRIER && nco_mul_done && correct_word && !correction_turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_turn <= 1'b0;
    end else if (correction_next || word_end || start || catch_up_start) begin
      correction_turn <= correction_next;
    end
  end

  // Pass order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= N_IDLE;
      step <= 4'd0;
      channel <= 5'd0;
      antenna <= 2'd0;
    end else if (catch_up_start || start) begin
      pass <= catch_up_start ? N_CATCH_UP : N_IDLE_CHANNELS;
      step <= 4'd0;
      channel <= 5'd0;
      antenna <= 2'd0;
    end else if (pass_end) begin
      step <= 4'd0;
      channel <= 5'd0;
      antenna <= 2'd0;
      case (pass)
        N_IDLE_CHANNELS: pass <= (channel_mask != 32'd0) ? N_SEND : N_FINISH;
        N_SEND: pass <= N_WAIT;
        default: pass <= N_FINISH;
      endcase
    end else if (skip) begin
      channel <= channel + 5'd1;
    end else if (word_end) begin
      step <= 4'd0;
      antenna <= antenna + 2'd1;
      if (antenna == 2'd3) begin
        channel <= channel + 5'd1;
      end
    end else if (correction_next) begin
      step <= CATCH_RATE_CODE;
    end else if (pass == N_WAIT) begin
      if (words_sent) begin
        pass <= N_FINISH;
      end
    end else if (pass == N_FINISH) begin
      if (done) begin
        pass <= N_IDLE;
      end
    end else if (pass != N_IDLE && !step_hold) begin
      step <= step + 4'd1;
    end
  end

  // Prediction RAM: {v, p} read three cycles ahead and held, the rate step written back
  assign pred_rd_en = step == 4'd0 && ((sending && member) || correct_word);
  assign pred_wr_en = sending && step == SEND_ADD;
  assign pred_rd_addr = {1'b0, channel, antenna};

  // Register window, only while tracking is stopped
  logic       win_sel;
  logic       win_wen;
  logic       win_ren;
  logic [7:0] win_addr_q;
  logic       win_read_macro;
  logic       win_read_data;
  logic       win_write_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_sel <= 1'b0;
      win_wen <= 1'b0;
      win_ren <= 1'b0;
      win_read_macro <= 1'b0;
      win_read_data <= 1'b0;
      win_write_done <= 1'b0;
      win_done <= 1'b0;
    end else begin
      win_sel <= win_valid && win_macro == 4'(MACRO_NCO) && !mbist_busy;
      win_wen <= win_valid && win_write;
      win_ren <= win_valid && !win_write;
      win_read_macro <= win_sel && win_ren;
      win_read_data <= win_read_macro;
      win_write_done <= win_sel && win_wen;
      win_done <= win_read_data || win_write_done;
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid) begin
      win_addr_q <= win_addr;
    end
  end

  // NCO RAM port: rates at even words, replica phases {code, carrier} at odd words
  logic        ram_men;
  logic        ram_wen;
  logic        ram_ren;
  logic [7:0]  ram_addr;
  logic [63:0] ram_dout;
  logic        read_phases;
  logic        read_rates;
  logic        write_rates;
  logic        write_phases;

  assign read_phases = step == 4'd0 && member && (products || idle_channels || sending);
  assign read_rates = step == 4'd1 && (catch_up || idle_channels || sending);
  assign write_rates = word_loaded;
  assign write_phases = (products && step == CATCH_WRITE) || (idle_channels && step == IDLE_ADD)
      || (sending && step == SEND_ADD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
      ram_addr <= 8'd0;
    end else begin
      ram_men <= (read_phases || read_rates || write_rates || write_phases) && !mbist_busy;
      ram_wen <= write_rates || write_phases;
      ram_ren <= read_phases || read_rates;
      if (read_phases || read_rates || write_rates || write_phases) begin
        ram_addr <= {channel, antenna, read_phases || write_phases};
      end
    end
  end

  // Replica phases, also the window read register. Products and rates are added in place.
  // The macro output feeds registers only, because its clock-to-output leaves no room for
  // an adder in the same cycle.
  logic [63:0] replica;
  logic [63:0] advance;
  logic        add_rates;

  assign add_rates = (idle_channels && step == IDLE_ADD) || (sending && step == SEND_ADD);
  assign advance = add_rates ? nco_data[63:0] : {nco_mul_product, nco_mul_product};

  always_ff @(posedge clk) begin
    if (win_read_macro || (pass != N_IDLE && step == 4'd2)) begin
      replica <= ram_dout;
    end else begin
      if ((products && step == CATCH_ADD_CODE && nco_mul_done) || add_rates) begin
        replica[63:32] <= replica[63:32] + advance[63:32];
      end
      if ((products && step == CATCH_ADD_CARRIER && nco_mul_done) || add_rates) begin
        replica[31:0] <= replica[31:0] + advance[31:0];
      end
    end
  end

  assign win_rdata = replica;

  // Steered rates: predicted rate plus the phase error, saturated
  function automatic logic [31:0] steer(input logic [31:0] rate, input logic [31:0] phase, input logic [31:0] replica_phase);
    logic [31:0] error;
    logic [32:0] sum;
    error = phase - replica_phase;
    sum = {rate[31], rate} + {error[31], error};
    if (sum[32] != sum[31]) begin
      return sum[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
    return sum[31:0];
  endfunction

  // One steering unit serves both replicas: the code rate is kept while the word waits,
  // and the carrier rate is formed as the word loads
  logic [31:0] code_rate;
  logic [31:0] steered;
  logic        code_turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_turn <= 1'b0;
    end else begin
      code_turn <= sending && step == SEND_CODE - 4'd1;
    end
  end

  assign steered = steer(pred_rd_data[63:32], pred_rd_data[31:0], code_turn ? replica[63:32] : replica[31:0]);

  always_ff @(posedge clk) begin
    if (sending && step == SEND_CODE) begin
      code_rate <= steered;
    end
  end

  // Rate step, old rates less new ones: the old rates are taken from the macro while the
  // word is formed, and become the step once the word is loaded
  logic [63:0] rate_step;

  always_ff @(posedge clk) begin
    if (sending && step == SEND_CODE) begin
      rate_step <= ram_dout;
    end else if (sending && step == SEND_ADD) begin
      rate_step[63:32] <= rate_step[63:32] - nco_data[63:32];
      rate_step[31:0] <= rate_step[31:0] - nco_data[31:0];
    end
  end

  assign pred_wr_data = rate_step;

  // Output register. In the catch-up and idle-channel passes, with valid low, it holds the
  // stored rates.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_valid <= 1'b0;
      nco_data <= 72'd0;
    end else if ((catch_up || idle_channels) && step == 4'd3) begin
      nco_data[63:0] <= ram_dout;
    end else if (load) begin
      nco_valid <= word_loaded;
      if (word_loaded) begin
        nco_data <= {last_word, antenna, channel, code_rate, steered};
      end
    end
  end

  // Products, code then carrier: the stored rate times m - 1, then for a word of the last
  // work the rate step kept in the prediction RAM times k
  logic [63:0] rates;

  assign rates = correction_turn ? pred_rd_data : nco_data[63:0];
  assign nco_mul_valid = products && (step == CATCH_RATE_CODE || step == CATCH_RATE_CARRIER);
  assign nco_mul_rate = (step == CATCH_RATE_CODE) ? rates[63:32] : rates[31:0];
  assign nco_mul_count = correction_turn ? correction_strobes : elapsed_epochs - 32'd1;

  // Completion once the last replicas are written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= pass == N_FINISH && !done;
    end
  end

  // The data pins take the rates from the output register for an even word and the
  // replicas for an odd word; both hold until the macro edge.
  sram_1p_256x64 u_nco_ram (
    .clk            (clk),
    .rst_n          (rst_n),
    .men            (ram_men),
    .wen            (ram_wen),
    .ren            (ram_ren),
    .addr           (ram_addr),
    .din            (ram_addr[0] ? replica : nco_data[63:0]),
    .bm             ('1),
    .dout           (ram_dout),
    .win_sel        (win_sel),
    .win_wen        (win_wen),
    .win_ren        (win_ren),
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
    .fail           (bist_fail),
    .fail_addr      (bist_fail_addr),
    .fail_port_b    (bist_fail_port_b)
  );

endmodule
