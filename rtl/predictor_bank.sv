// Predictor's configuration: epoch length and antenna baselines. The filter reads the epoch length here too.
module predictor_bank
  import attitude_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              bank_write,
  input  logic [6:0]        bank_word,
  input  logic [31:0]       bank_wdata,
  output logic [31:0]       bank_rdata,

  output logic [31:0]       epoch_seconds,
  output logic [8:0][31:0]  baselines
);

  localparam logic [6:0] WORD_EPOCH_SECONDS = 7'h07;
  localparam logic [6:0] WORD_BASELINE = 7'h0C;

  logic [6:0] baseline_index;
  logic       word_in_baseline;

  assign baseline_index = bank_word - WORD_BASELINE;
  assign word_in_baseline = bank_word >= WORD_BASELINE && baseline_index < 7'd9;

  // Read word, zero for words of other banks
  always_comb begin
    bank_rdata = 32'd0;
    if (bank_word == WORD_EPOCH_SECONDS) bank_rdata |= epoch_seconds;
    for (int i = 0; i < 9; i++) begin
      if (bank_word == WORD_BASELINE + 7'(i)) bank_rdata |= baselines[i];
    end
  end

  // Configuration words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_seconds <= EPOCH_SECONDS_RESET;
      baselines <= '0;
    end else if (bank_write) begin
      if (bank_word == WORD_EPOCH_SECONDS) begin
        epoch_seconds <= bank_wdata;
      end
      if (word_in_baseline) begin
        baselines[baseline_index[3:0]] <= bank_wdata;
      end
    end
  end

endmodule
