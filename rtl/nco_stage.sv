// NCO stage. For every predicted channel and antenna it reads the predicted phase and rate
// and the replica phases, steers each rate by the phase error, advances the replicas and
// sends the word. Words are issued one per three cycles (one read and two writes of the NCO
// RAM), and only when the output queue has room for every word in flight. After an overrun
// a catch-up pass first advances each replica by the rate it kept through the missed epochs,
// using the predictor's multiplier.
module nco_stage
  import attitude_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  output logic        done,
  input  logic [31:0] channel_mask,
  input  logic [15:0] elapsed_epochs,
  input  logic        mbist_busy,

  output logic        pred_rd_en,
  output logic [7:0]  pred_rd_addr,
  input  logic [63:0] pred_rd_data,

  output logic        nco_mul_valid,
  output logic [31:0] nco_mul_rate,
  output logic [15:0] nco_mul_count,
  input  logic        nco_mul_done,
  input  logic [31:0] nco_mul_product,

  output logic        nco_valid,
  output logic [71:0] nco_data,
  input  logic        nco_ready,
  output logic [31:0] channel_hold_clear,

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

  localparam int QUEUE_DEPTH = 2;

  typedef enum logic [1:0] {
    N_IDLE,
    N_CATCH_UP,
    N_SEND
  } pass_t;

  pass_t pass;

  // Channel walk, shared by both passes
  logic        walk_done;
  logic [4:0]  channel;
  logic [1:0]  antenna;
  logic [4:0]  last_channel;
  logic [31:0] mask_q;
  logic [15:0] missed_q;
  logic [4:0]  highest_channel;
  logic        walk_skip;
  logic        walk_step;
  logic        last_word;

  always_comb begin
    highest_channel = 5'd0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (channel_mask[c]) begin
        highest_channel = 5'(c);
      end
    end
  end

  assign last_word = channel == last_channel && antenna == 2'd3;

  // Catch-up pass: read the replicas and the old rates, add (m - 1) times each rate, write back
  logic [3:0]  catch_step;
  logic        catch_read_phases;
  logic        catch_read_rates;
  logic        catch_write;

  assign catch_read_phases = pass == N_CATCH_UP && catch_step == 4'd0 && mask_q[channel];
  assign catch_read_rates = pass == N_CATCH_UP && catch_step == 4'd1;
  assign catch_write = pass == N_CATCH_UP && catch_step == 4'd9;

  // Sending pass: one word per three-cycle frame
  logic [1:0] slot;
  logic [1:0] queue_count;
  logic [1:0] in_flight;
  logic       issue;
  logic       push;

  assign issue = pass == N_SEND && !walk_done && slot == 2'd0 && mask_q[channel] && (queue_count + in_flight) < 2'(QUEUE_DEPTH);

  assign walk_skip = !mask_q[channel] && ((pass == N_CATCH_UP && catch_step == 4'd0) || (pass == N_SEND && slot == 2'd0));
  assign walk_step = issue || catch_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= N_IDLE;
      walk_done <= 1'b1;
      channel <= 5'd0;
      antenna <= 2'd0;
      last_channel <= 5'd0;
      mask_q <= 32'd0;
      missed_q <= 16'd0;
      catch_step <= 4'd0;
      slot <= 2'd0;
    end else if (start) begin
      pass <= (channel_mask == 32'd0) ? N_IDLE : (elapsed_epochs != 16'd1) ? N_CATCH_UP : N_SEND;
      walk_done <= channel_mask == 32'd0;
      channel <= 5'd0;
      antenna <= 2'd0;
      last_channel <= highest_channel;
      mask_q <= channel_mask;
      missed_q <= elapsed_epochs - 16'd1;
      catch_step <= 4'd0;
      slot <= 2'd0;
    end else begin
      if (walk_skip) begin
        channel <= channel + 5'd1;
      end else if (walk_step) begin
        antenna <= antenna + 2'd1;
        if (antenna == 2'd3) begin
          channel <= channel + 5'd1;
        end
        if (last_word) begin
          walk_done <= 1'b1;
        end
      end

      if (pass == N_CATCH_UP) begin
        if (!walk_skip && !((catch_step == 4'd7 || catch_step == 4'd8) && !nco_mul_done)) begin
          catch_step <= (catch_step == 4'd9) ? 4'd0 : catch_step + 4'd1;
        end
        if (catch_write && last_word) begin
          pass <= N_SEND;
          walk_done <= 1'b0;
          channel <= 5'd0;
          antenna <= 2'd0;
        end
      end

      if (pass == N_SEND) begin
        slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
        if (done) begin
          pass <= N_IDLE;
        end
      end
    end
  end

  // Predicted {rate, phase} come back from the predictor three cycles after the request
  assign pred_rd_en = issue;
  assign pred_rd_addr = {1'b0, channel, antenna};

  // Word tags along the sending pipeline: macro edge, read data, difference, rate, phase
  typedef struct packed {
    logic       valid;
    logic       last;
    logic [4:0] channel;
    logic [1:0] antenna;
  } tag_t;

  tag_t tag_issue;
  tag_t tag_macro;
  tag_t tag_read;
  tag_t tag_data;
  tag_t tag_difference;
  tag_t tag_rate;
  tag_t tag_phase;
  logic write_rates;
  logic write_phases;

  assign tag_issue = '{valid: issue, last: last_word, channel: channel, antenna: antenna};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_macro <= '0;
      tag_read <= '0;
      tag_data <= '0;
      tag_difference <= '0;
      tag_rate <= '0;
    end else begin
      tag_macro <= tag_issue;
      tag_read <= tag_macro;
      tag_data <= tag_read;
      tag_difference <= tag_data;
      tag_rate <= tag_difference;
    end
  end

  // The last stage holds its word until the replicas are written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_phase <= '0;
    end else if (tag_rate.valid) begin
      tag_phase <= tag_rate;
    end else if (write_phases) begin
      tag_phase.valid <= 1'b0;
    end
  end

  // Register window, only while tracking is stopped
  logic        win_sel;
  logic        win_wen;
  logic        win_ren;
  logic [7:0]  win_addr_q;
  logic        win_read_macro;
  logic        win_read_data;
  logic        win_write_done;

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

  // NCO RAM port
  logic        ram_men;
  logic        ram_wen;
  logic        ram_ren;
  logic [7:0]  ram_addr;
  logic [63:0] ram_din;
  logic [63:0] ram_dout;

  // Replica phases {code, carrier} and predicted {rate, phase}
  logic [63:0] replica_q;
  logic [31:0] predicted_phase;
  logic [31:0] predicted_rate;

  assign predicted_phase = pred_rd_data[31:0];
  assign predicted_rate = pred_rd_data[63:32];

  always_ff @(posedge clk) begin
    if (tag_read.valid || (pass == N_CATCH_UP && catch_step == 4'd2) || win_read_macro) begin
      replica_q <= ram_dout;
    end else if (pass == N_CATCH_UP && catch_step == 4'd7 && nco_mul_done) begin
      replica_q[63:32] <= replica_q[63:32] + nco_mul_product;
    end else if (pass == N_CATCH_UP && catch_step == 4'd8 && nco_mul_done) begin
      replica_q[31:0] <= replica_q[31:0] + nco_mul_product;
    end
  end

  assign win_rdata = replica_q;

  // Phase error, steered rate, replica advance
  logic [31:0] code_error_q;
  logic [31:0] carrier_error_q;
  logic [31:0] code_rate_q;
  logic [31:0] carrier_rate_q;
  logic [31:0] code_phase_q;
  logic [31:0] carrier_phase_q;
  logic [31:0] code_rate_next;
  logic [31:0] carrier_rate_next;

  function automatic logic [31:0] add_saturate(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {a[31], a} + {b[31], b};
    if (sum[32] != sum[31]) begin
      return sum[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
    return sum[31:0];
  endfunction

  // Catch-up products: old code rate, then old carrier rate, times m - 1; the error
  // registers hold the old rates in this pass
  assign nco_mul_valid = pass == N_CATCH_UP && (catch_step == 4'd4 || catch_step == 4'd5);
  assign nco_mul_rate = (catch_step == 4'd4) ? code_error_q : carrier_error_q;
  assign nco_mul_count = missed_q;

  assign code_rate_next = add_saturate(predicted_rate, code_error_q);
  assign carrier_rate_next = add_saturate(predicted_rate, carrier_error_q);

  // The predictor holds its read data until the next read returns, three cycles on
  always_ff @(posedge clk) begin
    if (tag_data.valid) begin
      code_error_q <= predicted_phase - replica_q[63:32];
      carrier_error_q <= predicted_phase - replica_q[31:0];
    end else if (pass == N_CATCH_UP && catch_step == 4'd3) begin
      code_error_q <= ram_dout[63:32];
      carrier_error_q <= ram_dout[31:0];
    end
    if (tag_difference.valid) begin
      code_rate_q <= code_rate_next;
      carrier_rate_q <= carrier_rate_next;
    end
    if (tag_rate.valid) begin
      code_phase_q <= replica_q[63:32] + code_rate_q;
      carrier_phase_q <= replica_q[31:0] + carrier_rate_q;
    end
  end

  // RAM schedule per frame: read the replicas of the word being issued, then write the rates
  // and the replicas of the word issued two frames earlier.
  logic [7:0] word_address;

  assign word_address = {tag_phase.channel, tag_phase.antenna, 1'b0};
  assign write_rates = pass == N_SEND && slot == 2'd1 && tag_phase.valid;
  assign write_phases = pass == N_SEND && slot == 2'd2 && tag_phase.valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
      ram_addr <= 8'd0;
    end else begin
      ram_men <= (issue || write_rates || write_phases || catch_read_phases || catch_read_rates || catch_write) && !mbist_busy;
      ram_wen <= write_rates || write_phases || catch_write;
      ram_ren <= issue || catch_read_phases || catch_read_rates;
      if (issue || catch_read_phases || catch_write) begin
        ram_addr <= {channel, antenna, 1'b1};
      end else if (catch_read_rates) begin
        ram_addr <= {channel, antenna, 1'b0};
      end else if (write_rates) begin
        ram_addr <= word_address;
      end else if (write_phases) begin
        ram_addr <= word_address | 8'd1;
      end
    end
  end

  // Window commands come only while the stage is idle, so the window shares the data register
  always_ff @(posedge clk) begin
    if (win_valid) begin
      ram_din <= win_wdata;
    end else if (catch_write) begin
      ram_din <= replica_q;
    end else if (write_rates) begin
      ram_din <= {code_rate_q, carrier_rate_q};
    end else if (write_phases) begin
      ram_din <= {code_phase_q, carrier_phase_q};
    end
  end

  // A word leaves the in-flight count when it enters the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 2'd0;
    end else begin
      in_flight <= in_flight + 2'(issue) - 2'(push);
    end
  end

  // Output queue
  logic [71:0] queue [QUEUE_DEPTH];
  logic        queue_write;
  logic        queue_read;
  logic        load;
  logic        pop;

  assign push = tag_difference.valid;
  assign load = !nco_valid || nco_ready;
  assign pop = load && queue_count != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (push) begin
        queue_write <= !queue_write;
      end
      if (pop) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write] <= {tag_difference.last, tag_difference.antenna, tag_difference.channel, code_rate_next, carrier_rate_next};
    end
  end

  // The ready pin only steers the output register load, so a taken word is replaced in
  // the same edge and never shown twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_valid <= 1'b0;
      nco_data <= 72'd0;
    end else if (load) begin
      nco_valid <= queue_count != 2'd0;
      if (queue_count != 2'd0) begin
        nco_data <= queue[queue_read];
      end
    end
  end

  // Completion waits for the last word to be taken and its replicas to be written
  logic taken;
  logic last_taken;
  logic pipeline_empty;

  assign taken = nco_valid && nco_ready;
  assign pipeline_empty = in_flight == 2'd0 && !tag_difference.valid && !tag_rate.valid && !tag_phase.valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_taken <= 1'b0;
    end else if (start || done) begin
      last_taken <= 1'b0;
    end else if (taken && nco_data[71]) begin
      last_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      channel_hold_clear <= 32'd0;
    end else begin
      done <= (last_taken && pipeline_empty && !done) || (start && channel_mask == 32'd0);
      channel_hold_clear <= (taken && nco_data[70:69] == 2'd3) ? 32'd1 << nco_data[68:64] : 32'd0;
    end
  end

  sram_1p_256x64 u_nco_ram (
    .clk            (clk),
    .rst_n          (rst_n),
    .men            (ram_men),
    .wen            (ram_wen),
    .ren            (ram_ren),
    .addr           (ram_addr),
    .din            (ram_din),
    .bm             ('1),
    .dout           (ram_dout),
    .win_sel        (win_sel),
    .win_wen        (win_wen),
    .win_ren        (win_ren),
    .win_addr       (win_addr_q),
    .win_wdata      (ram_din),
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
