// Dump input's configuration: the enable and integration length of each channel
module channel_bank
  import attitude_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              bank_write,
  input  logic [6:0]        bank_word,
  input  logic [31:0]       bank_wdata,
  output logic [31:0]       bank_rdata,

  output logic [31:0]       channel_enable,
  output logic [31:0][4:0]  channel_length
);

  logic word_in_channel;

  assign word_in_channel = bank_word[6:5] == 2'b10;

  // Read word, zero for words of other banks
  always_comb begin
    bank_rdata = 32'd0;
    for (int c = 0; c < 32; c++) begin
      if (word_in_channel && bank_word[4:0] == 5'(c)) bank_rdata |= {23'd0, channel_enable[c], 3'd0, channel_length[c]};
    end
  end

  // Length as written; the dump input clamps the one it uses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= 32'd0;
      channel_length <= '0;
    end else if (bank_write && word_in_channel) begin
      channel_enable[bank_word[4:0]] <= bank_wdata[8];
      channel_length[bank_word[4:0]] <= bank_wdata[4:0];
    end
  end

endmodule
