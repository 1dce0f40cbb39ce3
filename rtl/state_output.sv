// State link: a header beat and seven beats of two states each
module state_output (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  output logic             done,

  input  logic [31:0]      epoch_count,
  input  logic [31:0]      elapsed_epochs,
  input  logic [8:0]       update_count,
  input  logic             active_page,
  input  logic [13:0][31:0] state,

  output logic             state_valid,
  output logic [63:0]      state_data,
  input  logic             state_ready
);

  // Frame position
  logic       sending;
  logic [2:0] beat;
  logic       page_q;

  // Status word. Its m field stops at 0xFFFF, and an m of 0 stands for 2^32.
  logic [15:0] elapsed_field;
  logic [31:0] status_word;

  assign elapsed_field = (elapsed_epochs[31:16] != 16'd0 || elapsed_epochs[15:0] == 16'd0) ? 16'hFFFF : elapsed_epochs[15:0];
  assign status_word = {elapsed_field, 5'd0, page_q, elapsed_epochs != 32'd1, update_count};

  // Beat contents
  logic [63:0] beat_data;

  always_comb begin
    if (beat == 3'd0) begin
      beat_data = {epoch_count, status_word};
    end else begin
      beat_data = {state[2 * beat - 1], state[2 * beat - 2]};
    end
  end

  // The ready pin acts on the output register in the same cycle, so a taken beat is
  // replaced at once and never shown twice.
  logic load;
  logic last_q;

  assign load = !state_valid || state_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      beat <= 3'd0;
      page_q <= 1'b0;
      state_valid <= 1'b0;
      state_data <= 64'd0;
      last_q <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= state_valid && state_ready && last_q;
      if (start) begin
        sending <= 1'b1;
        beat <= 3'd0;
        page_q <= active_page;
      end else if (load && sending) begin
        beat <= beat + 3'd1;
        if (beat == 3'd7) begin
          sending <= 1'b0;
        end
      end
      if (load) begin
        state_valid <= sending && !start;
        last_q <= beat == 3'd7;
        if (sending && !start) begin
          state_data <= beat_data;
        end
      end
    end
  end

endmodule
