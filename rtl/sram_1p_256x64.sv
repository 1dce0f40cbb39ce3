// 256x64 single-port RAM with its MBIST collar and register window
module sram_1p_256x64 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout,

  input  logic        win_sel,
  input  logic        win_wen,
  input  logic        win_ren,
  input  logic [7:0]  win_addr,
  input  logic [63:0] win_wdata,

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
  output logic        fail,
  output logic [7:0]  fail_addr,
  output logic        fail_port_b
);

  // Window access replaces the functional port
  logic        macro_men;
  logic        macro_wen;
  logic        macro_ren;
  logic [7:0]  macro_addr;
  logic [63:0] macro_din;
  logic [63:0] macro_bm;

  assign macro_men = win_sel ? (win_wen || win_ren) : men;
  assign macro_wen = win_sel ? win_wen : wen;
  assign macro_ren = win_sel ? win_ren : ren;
  assign macro_addr = win_sel ? win_addr : addr;
  assign macro_din = win_sel ? win_wdata[63:0] : din;
  assign macro_bm = win_sel ? '1 : bm;

  // MBIST collar
  logic        bist_macro_men;
  logic [63:0] bist_macro_din;

  mbist_collar #(.WIDTH(64), .TWO_PORT(1'b0)) u_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_men       (bist_men),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_wdata_bit),
    .bist_checker   (bist_checker),
    .bist_port_b    (bist_port_b),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .macro_men_a    (bist_macro_men),
    .macro_men_b    (),
    .macro_din      (bist_macro_din),
    .dout_a         (dout),
    .dout_b         ('0),
    .fail           (fail),
    .fail_addr      (fail_addr),
    .fail_port_b    (fail_port_b)
  );

  // The BIST clock pin shares the functional clock net, because the read is timed from A_CLK only
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (macro_wen),
    .A_REN       (macro_ren),
    .A_ADDR      (macro_addr),
    .A_DIN       (macro_din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (macro_bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_macro_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_macro_din),
    .A_BIST_BM   ('1)
  );

endmodule
