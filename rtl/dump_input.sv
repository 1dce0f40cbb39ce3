// Dump link input and the accumulation of all four antennas. Words pass the
// pin registers into a two-word queue, each tagged with the residual buffer
// that is open when it leaves the pin registers and with its channel's drop
// decision and length at that moment. One sequencer works on the word at the
// head of the queue: a read-modify-write of its channel's count and three taps
// in the RAM of its antenna, through a RAM port that is shared by the four
// accumulators. The same port serves the discriminator's reads of closed sums.
// The unit also keeps the hold flags of reassigned channels. Its clock is gated at the root and
// requested while tracking is on or any register is away from its rest value.
module dump_input (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               dump_valid,
  input  logic [103:0]       dump_data,
  output logic               dump_ready,

  input  logic               track_enable,
  input  logic               mbist_busy,
  input  logic               open_buffer,
  input  logic [31:0]        channel_enable,
  input  logic [31:0][4:0]   channel_length,

  input  logic               tracking_strobe,
  input  logic [31:0]        channel_hold_set,
  input  logic               channel_hold_set_valid,
  input  logic [31:0]        channel_hold_clear,
  output logic [31:0]        channel_held,

  output logic [3:0][31:0]   pending,
  output logic [3:0][31:0]   pending_tag,
  input  logic [3:0]         sum_request,
  input  logic [4:0]         sum_channel,
  output logic [3:0]         sum_accept,
  output logic [3:0]         sum_valid,

  output logic [3:0]         ram_men,
  output logic               ram_wen,
  output logic               ram_ren,
  output logic [7:0]         ram_addr,
  output logic [47:0]        ram_din,
  input  logic [3:0][47:0]   ram_rdata,
  output logic [3:0]         acc_active,
  output logic               input_active,
  output logic               sum_closing,

  output logic [1:0]         input_work_tags,
  output logic [3:0][1:0]    acc_work_tags
);

  localparam int DEPTH = 2;

  // Pin registers
  logic         dump_valid_q;
  logic         ready_seen_q;
  logic [103:0] dump_data_q;
  logic         dump_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid_q <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      dump_valid_q <= dump_valid;
      ready_seen_q <= dump_ready_q;
    end
  end

  // The data register loads only while ready is high, so it is never
  // overwritten between a transfer and its move into the queue.
  always_ff @(posedge clk) begin
    if (dump_ready_q) begin
      dump_data_q <= dump_data;
    end
  end

  // Tag of the word in the pin registers
  // The sequencer samples the strobe at its pin and opens the new buffer one
  // edge later, and the hold counts step at that same edge. Taking the tag,
  // the hold and the channel register a cycle after the transfer puts a dump
  // taken at the strobe's own edge in the closing epoch and one taken at any
  // later edge in the new epoch. The word keeps them however long it waits.
  logic         accepted;
  logic [4:0]   arriving_channel;
  logic [4:0]   written_length;
  logic [4:0]   arriving_length;
  logic         arriving_drop;
  logic [31:0]  restart;
  logic [110:0] arriving;

  assign accepted = dump_valid_q && ready_seen_q;
  assign arriving_channel = dump_data_q[100:96];

  // The register port passes lengths as written: 0 acts as 1, above 20 as 20
  assign written_length = channel_length[arriving_channel];
  assign arriving_length = (written_length == 5'd0) ? 5'd1 : (written_length > 5'd20) ? 5'd20 : written_length;

  assign arriving_drop = !track_enable || !channel_enable[arriving_channel] || channel_held[arriving_channel]
                      || (channel_hold_set_valid && channel_hold_set[arriving_channel]);
  assign arriving = {restart[arriving_channel], arriving_length, open_buffer, dump_data_q};

  // Channels disabled since their last dump
  // The flag is set while the channel is disabled and goes with the channel's
  // next dump that is taken. That dump clears the count in all four RAMs before
  // it is added, so a disable ends the sums in progress without a result.
  logic [31:0] restart_set;
  logic [31:0] restart_taken;

  assign restart_set = ~channel_enable & ~restart;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      restart_taken[c] = accepted && !arriving_drop && arriving_channel == 5'(c);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= '0;
    end else if (accepted || |restart_set) begin
      restart <= ~channel_enable | (restart & ~restart_taken);
    end
  end

  // Queue
  // Two words, the head in a fixed register so that the sequencer reads its
  // taps without a multiplexer in front of its adders.
  logic         head_valid;
  logic         tail_valid;
  logic [110:0] head;
  logic [110:0] tail;
  logic         head_drop;
  logic         tail_drop;
  logic         pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid && !pop) || tail_valid || accepted;
      tail_valid <= tail_valid ? (!pop || accepted) : (head_valid && !pop && accepted);
    end
  end

  // The head loads only a word that will be valid, so its gate stays shut while no dump is taken
  logic head_load;

  assign head_load = (!head_valid || pop) && (tail_valid || accepted);

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= tail_valid ? tail : arriving;
    end
    if (accepted) begin
      tail <= arriving;
    end
  end

  // A hold that starts while a word waits drops it too, since the hold drops
  // the channel's sums in progress
  logic head_drop_now;
  logic tail_drop_now;

  assign head_drop_now = head_drop || (channel_hold_set_valid && channel_hold_set[head[100:96]]);
  assign tail_drop_now = tail_drop || (channel_hold_set_valid && channel_hold_set[tail[100:96]]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_drop <= 1'b0;
      tail_drop <= 1'b0;
    end else begin
      head_drop <= head_load ? (tail_valid ? tail_drop_now : arriving_drop) : head_drop_now;
      tail_drop <= accepted ? arriving_drop : tail_drop_now;
    end
  end

  // Ready
  // Up to two more words can arrive after ready falls: the one in the pin
  // register and the one transferred at the edge that lowers ready.
  logic [2:0] worst_count;

  assign worst_count = 3'(head_valid) + 3'(tail_valid) - 3'(pop)
                     + 3'(accepted) + 3'(dump_ready_q) + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_ready_q <= 1'b0;
    end else begin
      dump_ready_q <= track_enable && !mbist_busy && worst_count <= 3'(DEPTH);
    end
  end

  assign dump_ready = dump_ready_q;

  // Channel hold
  // A reassigned channel is held from the page switch until the second strobe
  // after its new NCO words were sent, because the correlator applies them
  // from the first strobe and slews the replica in that epoch. The count is
  // 3 while the words are awaited, then 2 and 1 down to 0 by strobes.
  // All 64 count bits load together when any count moves, so that synthesis gates them as one
  // bank. A count that does not move gets its own value back.
  logic [31:0][1:0] hold_count;
  logic [31:0][1:0] hold_next;
  logic [31:0]      hold_change;
  logic [31:0]      hold_step;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      hold_change[c] = (!track_enable && hold_count[c] != 2'd0)
                    || (channel_hold_set_valid && channel_hold_set[c])
                    || (channel_hold_clear[c] && hold_count[c] == 2'd3)
                    || (tracking_strobe && (hold_count[c] == 2'd2 || hold_count[c] == 2'd1));
      hold_step[c] = (channel_hold_clear[c] && hold_count[c] == 2'd3)
                  || (tracking_strobe && (hold_count[c] == 2'd2 || hold_count[c] == 2'd1));
      if (!track_enable) begin
        hold_next[c] = 2'd0;
      end else if (channel_hold_set_valid && channel_hold_set[c]) begin
        hold_next[c] = 2'd3;
      end else begin
        hold_next[c] = hold_count[c] - 2'(hold_step[c]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (|hold_change) begin
      hold_count <= hold_next;
    end
  end

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      channel_held[c] = hold_count[c] != 2'd0;
    end
  end

  // Channel state of each antenna
  // The integration count lives in the tap 3 word of each channel. A closed
  // sum writes it back as zero, and a sweep clears it in all four RAMs at
  // once for every channel when tracking starts and for the held channels at
  // a hold. A channel's next dump waits until its closed sum has been read,
  // so one sum per channel is enough and the upper half of each RAM is unused.
  logic [3:0][31:0] pending_q;
  logic [3:0][31:0] pending_tag_q;

  assign pending = pending_q;
  assign pending_tag = pending_tag_q;

  // Dump at the head
  logic       head_fresh;
  logic [4:0] head_length;
  logic       head_tag;
  logic       head_bit_edge;
  logic [1:0] head_antenna;
  logic [4:0] head_channel;

  assign head_fresh = head[110];
  assign head_length = head[109:105];
  assign head_tag = head[104];
  assign head_bit_edge = head[103];
  assign head_antenna = head[102:101];
  assign head_channel = head[100:96];

  // Count sweep
  // It runs while the sequencer is idle and holds off sums and dumps, at most
  // 32 cycles. Dumps of held channels are dropped anyway, so the held counts
  // need not clear before the hold ends; a new hold starts the sweep again.
  logic       track_enable_q;
  logic       sweep_active;
  logic       sweep_all;
  logic [4:0] sweep_channel;
  logic       sweep_write;
  logic       idle;

  assign sweep_write = sweep_active && idle && (sweep_all || channel_held[sweep_channel]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_enable_q <= 1'b0;
      sweep_active <= 1'b0;
      sweep_all <= 1'b0;
      sweep_channel <= '0;
    end else begin
      track_enable_q <= track_enable;
      if (!track_enable) begin
        sweep_active <= 1'b0;
      end else if (!track_enable_q) begin
        sweep_active <= 1'b1;
        sweep_all <= 1'b1;
        sweep_channel <= '0;
      end else if (channel_hold_set_valid) begin
        sweep_active <= 1'b1;
        sweep_channel <= '0;
      end else if (sweep_active && idle) begin
        sweep_channel <= sweep_channel + 5'd1;
        if (sweep_channel == 5'd31) begin
          sweep_active <= 1'b0;
          sweep_all <= 1'b0;
        end
      end
    end
  end

  // Operation sequencer
  // A dump reads its channel's count and the three taps, then writes the taps
  // and the count, which is zero when the sum closed. A dump waits while its
  // channel has a pending sum, so a close never meets one. Between operations
  // the discriminator's read of a pending sum is served first.
  typedef enum logic [1:0] {
    OP_IDLE,
    OP_READ_SUM,
    OP_UPDATE,
    OP_DROP
  } operation_t;

  localparam logic [1:0] STATE_TAP = 2'd3;

  operation_t operation;
  logic [2:0] step;
  logic [1:0] op_antenna;
  logic [4:0] op_channel;
  logic       op_new_sum;
  logic [4:0] op_count;
  logic       drop;
  logic       sum_wanted;
  logic [1:0] sum_antenna;
  logic       take_sum;
  logic       take_dump;
  logic       clear_count;
  logic       consume;

  always_comb begin
    sum_antenna = '0;
    for (int a = 0; a < 4; a++) begin
      if (sum_request[a]) begin
        sum_antenna = 2'(a);
      end
    end
  end

  assign idle = operation == OP_IDLE;
  assign drop = !track_enable || head_drop;
  assign sum_wanted = |sum_request;
  assign take_sum = idle && !sweep_active && track_enable && !mbist_busy && sum_wanted;
  assign take_dump = idle && !sweep_active && !take_sum && head_valid && !mbist_busy
                  && (drop || !pending_q[head_antenna][head_channel]);
  assign clear_count = take_dump && !drop && head_fresh;

  always_comb begin
    sum_accept = '0;
    sum_accept[sum_antenna] = take_sum;
  end

  // Decision, once the count has been read
  logic [47:0] op_rdata;
  logic [4:0]  current_count;
  logic        decide;
  logic        early_close;
  logic        closes;

  assign op_rdata = ram_rdata[op_antenna];
  assign decide = operation == OP_UPDATE && step == 3'd3;
  // A fresh dump writes the count instead of reading it, so its read register is stale
  assign current_count = head_fresh ? 5'd0 : op_rdata[4:0];
  assign early_close = head_bit_edge && current_count != 5'd0;
  assign closes = (current_count + 5'd1) >= head_length;

  assign consume = (operation == OP_DROP) || (operation == OP_UPDATE && step == 3'd7);
  assign pop = consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation <= OP_IDLE;
      step <= '0;
      op_antenna <= '0;
      op_channel <= '0;
      op_new_sum <= 1'b0;
      op_count <= '0;
    end else begin
      if (take_sum) begin
        operation <= OP_READ_SUM;
        step <= 3'd1;
        op_antenna <= sum_antenna;
        op_channel <= sum_channel;
      end else if (take_dump) begin
        operation <= drop ? OP_DROP : OP_UPDATE;
        step <= 3'd1;
        op_antenna <= head_antenna;
        op_channel <= head_channel;
      end else if (!idle) begin
        step <= step + 3'd1;
        if ((operation == OP_READ_SUM && step == 3'd2) || (decide && early_close) || consume) begin
          operation <= OP_IDLE;
        end
      end
      if (decide) begin
        op_new_sum <= current_count == 5'd0;
        op_count <= closes ? 5'd0 : current_count + 5'd1;
      end
    end
  end

  // Pending sums
  // A stop or a hold drops the channel's sums and wins over a decision in the
  // same cycle. An early close only ends the old sum: its count is written as
  // zero, and the dump stays at the head of the queue and starts the new sum
  // once the old one has been read.
  // Each antenna's flags and tags load as a bank of 32, only in a cycle that can change one of
  // them, so that synthesis gates them per antenna. The masks keep the order above: a clear
  // wins over a set, and a set over the read of a sum.
  logic [31:0]      pending_clear;
  logic [3:0][31:0] pending_set;
  logic [3:0][31:0] pending_taken;
  logic [3:0][31:0] pending_next;
  logic [3:0][31:0] pending_tag_next;
  logic [3:0]       pending_write;
  logic [3:0]       pending_tag_write;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      pending_clear[c] = !track_enable || channel_held[c];
    end
    for (int a = 0; a < 4; a++) begin
      for (int c = 0; c < 32; c++) begin
        pending_set[a][c] = decide && op_antenna == 2'(a) && op_channel == 5'(c) && (early_close || closes)
                         && !pending_clear[c];
        pending_taken[a][c] = take_sum && sum_antenna == 2'(a) && sum_channel == 5'(c);
      end
      pending_next[a] = pending_set[a] | (pending_q[a] & ~pending_clear & ~pending_taken[a]);
      pending_tag_next[a] = (pending_tag_q[a] & ~pending_set[a]) | ({32{head_tag}} & pending_set[a]);
      pending_write[a] = |(pending_q[a] & pending_clear) || |pending_set[a] || |pending_taken[a];
      pending_tag_write[a] = |pending_set[a];
    end
  end

  // A sum becomes pending at the next edge, a cycle before the discriminator's clock request
  // sees it
  assign sum_closing = |pending_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
      pending_tag_q <= '0;
    end else begin
      for (int a = 0; a < 4; a++) begin
        if (pending_write[a]) begin
          pending_q[a] <= pending_next[a];
        end
        if (pending_tag_write[a]) begin
          pending_tag_q[a] <= pending_tag_next[a];
        end
      end
    end
  end

  // RAM port registers
  logic [3:0]  ram_men_q;
  logic        ram_wen_q;
  logic        ram_ren_q;
  logic [7:0]  ram_addr_q;
  logic [47:0] ram_din_q;

  // Command loaded at this edge
  logic        issue_read;
  logic        issue_write;
  logic [1:0]  issue_tap;
  logic [1:0]  issue_antenna;
  logic [4:0]  issue_channel;

  always_comb begin
    issue_read = 1'b0;
    issue_write = 1'b0;
    issue_tap = 2'd0;
    issue_antenna = op_antenna;
    issue_channel = op_channel;
    if (sweep_write) begin
      issue_write = 1'b1;
      issue_tap = STATE_TAP;
      issue_channel = sweep_channel;
    end else if (take_sum) begin
      issue_read = 1'b1;
      issue_antenna = sum_antenna;
      issue_channel = sum_channel;
    end else if (take_dump && !drop) begin
      issue_read = !head_fresh;
      issue_write = head_fresh;
      issue_tap = STATE_TAP;
      issue_antenna = head_antenna;
      issue_channel = head_channel;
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
          issue_write = early_close;
          issue_tap = early_close ? STATE_TAP : 2'd2;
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

  logic [1:0]  write_tap;
  logic [15:0] tap_i;
  logic [15:0] tap_q;
  logic [23:0] extended_i;
  logic [23:0] extended_q;
  logic [47:0] write_word;

  // The writes come at steps 4 to 7 of an update and only then
  assign write_tap = (step == 3'd7) ? STATE_TAP : 2'(step - 3'd4);

  always_comb begin
    case (write_tap)
      2'd0: begin
        tap_i = head[95:80];
        tap_q = head[79:64];
      end
      2'd1: begin
        tap_i = head[63:48];
        tap_q = head[47:32];
      end
      default: begin
        tap_i = head[31:16];
        tap_q = head[15:0];
      end
    endcase
  end

  assign extended_i = {{8{tap_i[15]}}, tap_i};
  assign extended_q = {{8{tap_q[15]}}, tap_q};

  always_comb begin
    if (write_tap == STATE_TAP) begin
      write_word = {43'd0, op_count};
    end else if (op_new_sum) begin
      write_word = {extended_q, extended_i};
    end else begin
      write_word = {add_saturate(op_rdata[47:24], extended_q), add_saturate(op_rdata[23:0], extended_i)};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_men_q <= '0;
      ram_wen_q <= 1'b0;
      ram_ren_q <= 1'b0;
    end else begin
      ram_men_q <= '0;
      ram_men_q[issue_antenna] <= issue_read || issue_write;
      if (sweep_write || clear_count) begin
        ram_men_q <= '1;
      end
      ram_wen_q <= issue_write;
      ram_ren_q <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read || issue_write) begin
      ram_addr_q <= {1'b0, issue_tap, issue_channel};
    end
    if (operation == OP_UPDATE && step >= 3'd4) begin
      ram_din_q <= write_word;
    end else if (sweep_write || clear_count || decide) begin
      ram_din_q <= '0;
    end
  end

  assign ram_men = ram_men_q;
  assign ram_wen = ram_wen_q;
  assign ram_ren = ram_ren_q;
  assign ram_addr = ram_addr_q;
  assign ram_din = ram_din_q;

  // Sum beats: a tap read for the discriminator is in its antenna's read
  // register two cycles after the command
  logic       sum_read_q;
  logic       sum_read_d1;
  logic       sum_read_d2;
  logic [1:0] sum_read_antenna_d1;
  logic [1:0] sum_read_antenna_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_read_q <= 1'b0;
      sum_read_d1 <= 1'b0;
      sum_read_d2 <= 1'b0;
      sum_read_antenna_d1 <= '0;
      sum_read_antenna_d2 <= '0;
    end else begin
      sum_read_q <= issue_read && (take_sum || operation == OP_READ_SUM);
      sum_read_d1 <= sum_read_q && !mbist_busy;
      sum_read_d2 <= sum_read_d1;
      sum_read_antenna_d1 <= op_antenna;
      sum_read_antenna_d2 <= sum_read_antenna_d1;
    end
  end

  always_comb begin
    sum_valid = '0;
    sum_valid[sum_read_antenna_d2] = sum_read_d2;
  end

  // Clock requests: a RAM command for an antenna opens its gate from the
  // cycle in which the command is chosen to the cycle after the read
  // register has loaded
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      acc_active[a] = (head_valid && ((head_fresh && !head_drop) || head_antenna == 2'(a))) || sum_request[a] || sweep_active
                   || (!idle && op_antenna == 2'(a)) || ram_men_q[a];
    end
  end

  // Own clock request, beside track_enable and the write that sets it. The valid pin register
  // is left out because it counts only with ready_seen_q, which rises two edges after tracking.
  assign input_active = track_enable_q || dump_ready_q || ready_seen_q || head_valid || tail_valid
                     || !idle || sweep_active || |pending_q || |hold_count || |ram_men_q
                     || sum_read_q || sum_read_d1 || sum_read_d2
                     || sum_read_antenna_d1 != op_antenna || sum_read_antenna_d2 != sum_read_antenna_d1;

  // Work tags of words not yet accumulated, and of the pending sums
  always_comb begin
    input_work_tags = '0;
    if (accepted) begin
      input_work_tags[open_buffer] = 1'b1;
    end
    if (head_valid) begin
      input_work_tags[head[104]] = 1'b1;
    end
    if (tail_valid) begin
      input_work_tags[tail[104]] = 1'b1;
    end
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      acc_work_tags[a][1] = |(pending_q[a] & pending_tag_q[a]);
      acc_work_tags[a][0] = |(pending_q[a] & ~pending_tag_q[a]);
    end
  end

endmodule
