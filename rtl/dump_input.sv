// Dump link input: the pin registers, a two-word queue and the routing of
// each dump to the accumulator of its antenna. Every word that was transferred
// is kept, because ready is lowered early enough for the words already on the
// way. Each word carries the index of the residual buffer that was open when
// it was accepted. The unit also keeps the hold flags of reassigned channels.
module dump_input (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         dump_valid,
  input  logic [103:0] dump_data,
  output logic         dump_ready,

  input  logic         track_enable,
  input  logic         mbist_busy,
  input  logic         open_buffer,

  input  logic         tracking_strobe,
  input  logic [31:0]  channel_hold_set,
  input  logic         channel_hold_set_valid,
  input  logic [31:0]  channel_hold_clear,
  output logic [31:0]  channel_held,

  output logic [3:0]   acc_dump_valid,
  output logic [104:0] acc_dump_word,
  input  logic [3:0]   acc_dump_ready,

  output logic [1:0]   input_work_tags
);

  localparam int DEPTH = 2;

  // Pin registers
  logic         dump_valid_q;
  logic         ready_seen_q;
  logic [103:0] dump_data_q;
  logic         dump_tag_q;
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
      dump_tag_q <= open_buffer;
    end
  end

  logic accepted;
  assign accepted = dump_valid_q && ready_seen_q;

  // Queue
  logic [DEPTH-1:0]        entry_valid;
  logic [104:0]            entry [DEPTH];
  logic                    write_pointer;
  logic                    read_pointer;
  logic [104:0]            head;
  logic                    head_valid;
  logic [1:0]              head_antenna;
  logic                    pop;

  assign head = entry[read_pointer];
  assign head_valid = entry_valid[read_pointer];
  assign head_antenna = head[102:101];

  always_comb begin
    acc_dump_valid = '0;
    acc_dump_valid[head_antenna] = head_valid;
  end

  assign acc_dump_word = head;
  assign pop = head_valid && acc_dump_ready[head_antenna];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (accepted) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (accepted && write_pointer == 1'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && read_pointer == 1'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (accepted && write_pointer == 1'(i)) begin
        entry[i] <= {dump_tag_q, dump_data_q};
      end
    end
  end

  // Ready
  // Up to two more words can arrive after ready falls: the one in the pin
  // register and the one transferred at the edge that lowers ready.
  logic [2:0] worst_count;

  assign worst_count = 3'(entry_valid[0]) + 3'(entry_valid[1]) - 3'(pop)
                     + 3'(accepted) + 3'(dump_ready_q) + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_ready_q <= 1'b0;
    end else begin
      dump_ready_q <= track_enable && !mbist_busy && worst_count <= 3'(DEPTH);
    end
  end

  assign dump_ready = dump_ready_q;

  // Work tags of words not yet in an accumulator
  always_comb begin
    input_work_tags = '0;
    if (accepted) begin
      input_work_tags[dump_tag_q] = 1'b1;
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i]) begin
        input_work_tags[entry[i][104]] = 1'b1;
      end
    end
  end

  // Channel hold
  // A reassigned channel is held from the page switch until the second strobe
  // after its new NCO words were sent, because the correlator applies them
  // from the first strobe and slews the replica in that epoch. The count is
  // 3 while the words are awaited, then 2 and 1 down to 0 by strobes.
  logic [31:0][1:0] hold_count;
  logic [31:0]      hold_change;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      hold_change[c] = (!track_enable && hold_count[c] != 2'd0)
                    || (channel_hold_set_valid && channel_hold_set[c])
                    || (channel_hold_clear[c] && hold_count[c] == 2'd3)
                    || (tracking_strobe && (hold_count[c] == 2'd2 || hold_count[c] == 2'd1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else begin
      for (int c = 0; c < 32; c++) begin
        if (hold_change[c]) begin
          if (!track_enable) begin
            hold_count[c] <= 2'd0;
          end else if (channel_hold_set_valid && channel_hold_set[c]) begin
            hold_count[c] <= 2'd3;
          end else if (hold_count[c] == 2'd3) begin
            hold_count[c] <= 2'd2;
          end else begin
            hold_count[c] <= hold_count[c] - 2'd1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      channel_held[c] = hold_count[c] != 2'd0;
    end
  end

endmodule
