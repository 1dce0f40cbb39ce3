// Residual buffers' configuration: reference power, measurement variances and the
// prompt power floor
module residual_bank
  import attitude_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bank_write,
  input  logic [6:0]  bank_word,
  input  logic [31:0] bank_wdata,
  output logic [31:0] bank_rdata,

  output logic [31:0] power_ref,
  output logic [31:0] var_code,
  output logic [31:0] var_carrier,
  output logic [31:0] power_min
);

  localparam logic [6:0] WORD_POWER_REF = 7'h08;
  localparam logic [6:0] WORD_VAR_CODE = 7'h09;
  localparam logic [6:0] WORD_VAR_CARRIER = 7'h0A;
  localparam logic [6:0] WORD_POWER_MIN = 7'h0B;

  // Read word, zero for words of other banks
  always_comb begin
    bank_rdata = 32'd0;
    if (bank_word == WORD_POWER_REF) bank_rdata |= power_ref;
    if (bank_word == WORD_VAR_CODE) bank_rdata |= var_code;
    if (bank_word == WORD_VAR_CARRIER) bank_rdata |= var_carrier;
    if (bank_word == WORD_POWER_MIN) bank_rdata |= power_min;
  end

  // Configuration words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_ref <= POWER_REF_RESET;
      var_code <= VAR_CODE_RESET;
      var_carrier <= VAR_CARRIER_RESET;
      power_min <= POWER_MIN_RESET;
    end else if (bank_write) begin
      if (bank_word == WORD_POWER_REF) begin
        power_ref <= bank_wdata;
      end
      if (bank_word == WORD_VAR_CODE) begin
        var_code <= bank_wdata;
      end
      if (bank_word == WORD_VAR_CARRIER) begin
        var_carrier <= bank_wdata;
      end
      if (bank_word == WORD_POWER_MIN) begin
        power_min <= bank_wdata;
      end
    end
  end

endmodule
