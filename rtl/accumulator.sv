// Coherent sums of one antenna: 32 channels and three taps in one single-port
// RAM. A dump is a read-modify-write of its channel, taken straight from the
// head of the shared dump queue: the count and the three taps are read, then
// the taps are written back as the new sum and the count follows, seven or
// eight RAM cycles in all. A closed sum stays pending until the discriminator
// has read it through the same port, and between operations that read is
// served first.
module accumulator
  import attitude_pkg::*;
#(
  parameter int ANTENNA = 0
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              track_enable,
  input  logic              mbist_busy,
  input  logic [31:0]       channel_enable,
  input  logic [31:0][4:0]  channel_length,
  input  logic [31:0]       channel_held,

  input  logic              dump_valid,
  input  logic [104:0]      dump_word,
  output logic              dump_ready,

  output logic [31:0]       pending,
  output logic [31:0]       pending_tag,
  input  logic              sum_request,
  input  logic [4:0]        sum_channel,
  output logic              sum_accept,
  output logic              sum_valid,
  output logic [47:0]       sum_data,

  output logic [1:0]        work_tags,
  output logic              acc_active,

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
  output logic              bist_fail,
  output logic [7:0]        bist_fail_addr,
  output logic              bist_fail_port_b
);

  typedef enum logic [1:0] {
    OP_IDLE,
    OP_READ_SUM,
    OP_UPDATE,
    OP_DROP
  } operation_t;

  // Channel state
  // The integration count lives in the tap 3 word of each channel, and a
  // count of zero is kept as a cleared valid flag, so a stop or a hold clears
  // every count at once without touching the RAM. A channel's next dump waits
  // until its closed sum has been read, so one half of the RAM holds every
  // sum and the upper half is unused.
  logic [31:0] count_valid;
  logic [31:0] pending_q;
  logic [31:0] pending_tag_q;
  logic [47:0] rdata_q;

  assign pending = pending_q;
  assign pending_tag = pending_tag_q;

  // Clock request
  // The flop follows our own clock request, so it is high only in a cycle
  // whose closing edge is known to reach us. Handshakes are taken only then.
  logic clock_on_q;

  // Dump at the head of the shared queue
  // The queue holds the word until we raise dump_ready in our last cycle for
  // it, so the taps are taken from the bus while the dump is worked on.
  logic       dump_tag;
  logic       dump_bit_edge;
  logic [4:0] dump_channel;

  assign dump_tag = dump_word[104];
  assign dump_bit_edge = dump_word[103];
  assign dump_channel = dump_word[100:96];

  // Operation sequencer
  // A dump reads its channel's count and the three taps, then writes the taps
  // and, unless the sum closed, the count. A dump waits while its channel has
  // a pending sum, so a close never meets a pending sum.
  localparam logic [1:0] STATE_TAP = 2'd3;

  operation_t operation;
  logic [2:0] step;
  logic [4:0] op_channel;
  logic       op_new_sum;
  logic       op_write_count;
  logic [4:0] op_count;
  logic       idle;
  logic       drop;
  logic       take_sum;
  logic       take_dump;
  logic       consume;

  assign idle = operation == OP_IDLE;
  assign drop = !track_enable || !channel_enable[dump_channel] || channel_held[dump_channel];
  assign take_sum = idle && clock_on_q && track_enable && !mbist_busy && sum_request;
  assign take_dump = idle && !take_sum && clock_on_q && dump_valid && !mbist_busy
                  && (drop || !pending_q[dump_channel]);
  assign sum_accept = take_sum;
  assign dump_ready = consume;

  // Decision, once the count has been read
  logic [4:0] current_count;
  logic [4:0] length;
  logic       decide;
  logic       early_close;
  logic       closes;

  assign decide = operation == OP_UPDATE && step == 3'd3;
  assign current_count = count_valid[op_channel] ? rdata_q[4:0] : 5'd0;
  assign length = channel_length[op_channel];
  assign early_close = dump_bit_edge && current_count != 5'd0;
  assign closes = (current_count + 5'd1) >= length;

  assign consume = (operation == OP_DROP)
                || (operation == OP_UPDATE && step == 3'd6 && !op_write_count)
                || (operation == OP_UPDATE && step == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation <= OP_IDLE;
      step <= '0;
      op_channel <= '0;
      op_new_sum <= 1'b0;
      op_write_count <= 1'b0;
      op_count <= '0;
    end else begin
      if (take_sum) begin
        operation <= OP_READ_SUM;
        step <= 3'd1;
        op_channel <= sum_channel;
      end else if (take_dump) begin
        operation <= drop ? OP_DROP : OP_UPDATE;
        step <= 3'd1;
        op_channel <= dump_channel;
      end else if (!idle) begin
        step <= step + 3'd1;
        if ((operation == OP_READ_SUM && step == 3'd2) || (decide && early_close) || consume) begin
          operation <= OP_IDLE;
        end
      end
      if (decide) begin
        op_new_sum <= current_count == 5'd0;
        op_write_count <= !closes;
        op_count <= current_count + 5'd1;
      end
    end
  end

  // Channel state update
  // A stop or a hold clears the channel and wins over a decision in the same
  // cycle. An early close only ends the old sum: the dump stays at the head
  // of the queue and starts the new sum once the old one has been read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= '0;
      pending_q <= '0;
      pending_tag_q <= '0;
    end else begin
      for (int c = 0; c < 32; c++) begin
        if (!track_enable) begin
          count_valid[c] <= 1'b0;
          pending_q[c] <= 1'b0;
        end else if (channel_held[c]) begin
          count_valid[c] <= 1'b0;
          pending_q[c] <= 1'b0;
        end else if (decide && op_channel == 5'(c)) begin
          if (early_close || closes) begin
            count_valid[c] <= 1'b0;
            pending_q[c] <= 1'b1;
            pending_tag_q[c] <= dump_tag;
          end else begin
            count_valid[c] <= 1'b1;
          end
        end else if (take_sum && sum_channel == 5'(c)) begin
          pending_q[c] <= 1'b0;
        end
      end
    end
  end

  // RAM port registers
  logic        ram_men_q;
  logic        ram_wen_q;
  logic        ram_ren_q;
  logic [7:0]  ram_addr_q;
  logic [47:0] ram_din_q;
  logic [47:0] ram_dout;

  // Command loaded at this edge
  logic        issue_read;
  logic        issue_write;
  logic [1:0]  issue_tap;
  logic [4:0]  issue_channel;

  always_comb begin
    issue_read = 1'b0;
    issue_write = 1'b0;
    issue_tap = 2'd0;
    issue_channel = op_channel;
    if (take_sum) begin
      issue_read = 1'b1;
      issue_channel = sum_channel;
    end else if (take_dump && !drop) begin
      issue_read = 1'b1;
      issue_tap = STATE_TAP;
      issue_channel = dump_channel;
    end else if (operation == OP_READ_SUM) begin
      issue_read = 1'b1;
      issue_tap = step[1:0];
    end else if (operation == OP_UPDATE) begin
      case (step)
        3'd1, 3'd2: begin
          issue_read = 1'b1;
          issue_tap = step[1:0] - 2'd1;
        end
        3'd3: begin
          issue_read = !early_close;
          issue_tap = 2'd2;
        end
        3'd4, 3'd5, 3'd6: begin
          issue_write = 1'b1;
          issue_tap = 2'(step - 3'd4);
        end
        default: begin
          issue_write = 1'b1;
          issue_tap = STATE_TAP;
        end
      endcase
    end
  end

  // Write data: the dump's tap, alone or added to the stored sum, or the count
  function automatic logic [23:0] add_saturate(logic [23:0] a, logic [23:0] b);
    logic [24:0] total;
    total = {a[23], a} + {b[23], b};
    if (total[24] != total[23]) begin
      return total[24] ? 24'h80_0000 : 24'h7F_FFFF;
    end
    return total[23:0];
  endfunction

  logic [15:0] tap_i;
  logic [15:0] tap_q;
  logic [23:0] extended_i;
  logic [23:0] extended_q;
  logic [47:0] write_word;

  always_comb begin
    case (issue_tap)
      2'd0: begin
        tap_i = dump_word[95:80];
        tap_q = dump_word[79:64];
      end
      2'd1: begin
        tap_i = dump_word[63:48];
        tap_q = dump_word[47:32];
      end
      default: begin
        tap_i = dump_word[31:16];
        tap_q = dump_word[15:0];
      end
    endcase
  end

  assign extended_i = {{8{tap_i[15]}}, tap_i};
  assign extended_q = {{8{tap_q[15]}}, tap_q};

  always_comb begin
    if (issue_tap == STATE_TAP) begin
      write_word = {43'd0, op_count};
    end else if (op_new_sum) begin
      write_word = {extended_q, extended_i};
    end else begin
      write_word = {add_saturate(rdata_q[47:24], extended_q), add_saturate(rdata_q[23:0], extended_i)};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_men_q <= 1'b0;
      ram_wen_q <= 1'b0;
      ram_ren_q <= 1'b0;
    end else begin
      ram_men_q <= issue_read || issue_write;
      ram_wen_q <= issue_write;
      ram_ren_q <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read || issue_write) begin
      ram_addr_q <= {1'b0, issue_tap, issue_channel};
    end
    if (issue_write) begin
      ram_din_q <= write_word;
    end
  end

  // Window
  logic win_sel;
  logic win_read_d1;
  logic win_done_d1;
  logic win_done_d2;

  assign win_sel = win_valid && win_macro == 4'(MACRO_ACC0 + ANTENNA);

  // Read data and its use
  logic ram_for_sum_q;
  logic read_d1;
  logic sum_read_d1;
  logic sum_read_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_for_sum_q <= 1'b0;
      read_d1 <= 1'b0;
      sum_read_d1 <= 1'b0;
      sum_read_d2 <= 1'b0;
      win_read_d1 <= 1'b0;
      win_done_d1 <= 1'b0;
      win_done_d2 <= 1'b0;
    end else begin
      ram_for_sum_q <= issue_read && (take_sum || operation == OP_READ_SUM);
      read_d1 <= ram_men_q && ram_ren_q && !mbist_busy;
      sum_read_d1 <= ram_men_q && ram_for_sum_q && !mbist_busy;
      sum_read_d2 <= sum_read_d1;
      win_read_d1 <= win_sel && !win_write;
      win_done_d1 <= win_sel;
      win_done_d2 <= win_done_d1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_d1 || win_read_d1) begin
      rdata_q <= ram_dout;
    end
  end

  assign sum_valid = sum_read_d2;
  assign sum_data = rdata_q;
  assign win_rdata = {16'd0, rdata_q};
  assign win_done = win_done_d2;

  // Clock request
  logic state_dirty;
  logic held_dirty;

  assign state_dirty = |{count_valid, pending_q};
  assign held_dirty = |(channel_held & (count_valid | pending_q));

  assign acc_active = dump_valid || !idle || sum_request
                   || ram_men_q || read_d1 || sum_read_d1 || sum_read_d2
                   || win_sel || win_done_d1 || win_done_d2
                   || (!track_enable && state_dirty) || held_dirty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_on_q <= 1'b0;
    end else begin
      clock_on_q <= acc_active;
    end
  end

  // Work tags of the pending sums
  assign work_tags[1] = |(pending_q & pending_tag_q);
  assign work_tags[0] = |(pending_q & ~pending_tag_q);

  // RAM
  sram_1p_256x48 u_acc_ram (
    .clk            (clk),
    .rst_n          (rst_n),
    .men            (ram_men_q && !mbist_busy),
    .wen            (ram_wen_q),
    .ren            (ram_ren_q),
    .addr           (ram_addr_q),
    .din            (ram_din_q),
    .bm             ('1),
    .dout           (ram_dout),
    .win_sel        (win_sel),
    .win_wen        (win_write),
    .win_ren        (!win_write),
    .win_addr       (win_addr),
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
