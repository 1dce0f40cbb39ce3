// Filter's configuration and the state read port. The process noise sits here, and a read of a
// STATE word selects it beside the vector registers, so that one word instead of the whole state
// travels to the register port.
module filter_bank
  import attitude_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               bank_write,
  input  logic [6:0]         bank_word,
  input  logic [31:0]        bank_wdata,
  output logic [31:0]        bank_rdata,

  input  logic [13:0][31:0]  state,
  output logic [13:0][31:0]  process_noise
);

  localparam logic [6:0] WORD_PROCESS_NOISE = 7'h18;
  localparam logic [6:0] WORD_STATE = 7'h28;

  logic [6:0] noise_index;
  logic       word_in_noise;

  assign noise_index = bank_word - WORD_PROCESS_NOISE;
  assign word_in_noise = bank_word >= WORD_PROCESS_NOISE && noise_index < 7'd14;

  // Read word, zero for words of other banks
  always_comb begin
    bank_rdata = 32'd0;
    for (int i = 0; i < 14; i++) begin
      if (bank_word == WORD_PROCESS_NOISE + 7'(i)) bank_rdata |= process_noise[i];
      if (bank_word == WORD_STATE + 7'(i)) bank_rdata |= state[i];
    end
  end

  // Configuration words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      process_noise <= '0;
    end else if (bank_write && word_in_noise) begin
      process_noise[noise_index[3:0]] <= bank_wdata;
    end
  end

endmodule
