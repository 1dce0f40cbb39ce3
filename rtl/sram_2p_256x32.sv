// 256x32 two-port RAM (port A reads, port B writes) with its MBIST collar and register window
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        a_men,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  output logic [31:0] a_dout,

  input  logic        b_men,
  input  logic        b_wen,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bm,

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

  // Window reads through port A and writes through port B
  logic        a_macro_men;
  logic        a_macro_ren;
  logic [7:0]  a_macro_addr;
  logic        b_macro_men;
  logic        b_macro_wen;
  logic [7:0]  b_macro_addr;
  logic [31:0] b_macro_din;
  logic [31:0] b_macro_bm;

  assign a_macro_men = win_sel ? win_ren : a_men;
  assign a_macro_ren = win_sel ? win_ren : a_ren;
  assign a_macro_addr = win_sel ? win_addr : a_addr;
  assign b_macro_men = win_sel ? win_wen : b_men;
  assign b_macro_wen = win_sel ? win_wen : b_wen;
  assign b_macro_addr = win_sel ? win_addr : b_addr;
  assign b_macro_din = win_sel ? win_wdata[31:0] : b_din;
  assign b_macro_bm = win_sel ? '1 : b_bm;

  // MBIST collar, both ports
  logic        bist_macro_men_a;
  logic        bist_macro_men_b;
  logic [31:0] bist_macro_din;
  logic [31:0] b_dout;

  mbist_collar #(.WIDTH(32), .TWO_PORT(1'b1)) u_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_men       (bist_men),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_wdata_bit),
    .bist_checker   (bist_checker),
    .bist_port_b    (bist_port_b),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .macro_men_a    (bist_macro_men_a),
    .macro_men_b    (bist_macro_men_b),
    .macro_din      (bist_macro_din),
    .dout_a         (a_dout),
    .dout_b         (b_dout),
    .fail           (fail),
    .fail_addr      (fail_addr),
    .fail_port_b    (fail_port_b)
  );

  // Each BIST clock pin shares its port's clock net, because reads are timed from A_CLK and B_CLK only
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_macro_men),
    .A_WEN       (1'b0),
    .A_REN       (a_macro_ren),
    .A_ADDR      (a_macro_addr),
    .A_DIN       ('0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ('0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_macro_men_a),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_macro_din),
    .A_BIST_BM   ('1),
    .B_CLK       (clk),
    .B_MEN       (b_macro_men),
    .B_WEN       (b_macro_wen),
    .B_REN       (1'b0),
    .B_ADDR      (b_macro_addr),
    .B_DIN       (b_macro_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_macro_bm),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_macro_men_b),
    .B_BIST_WEN  (bist_wen),
    .B_BIST_REN  (bist_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_macro_din),
    .B_BIST_BM   ('1)
  );

endmodule
