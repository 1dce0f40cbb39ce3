// RAM of one antenna's coherent sums, with its read register, window and MBIST
// collar. The dump input drives the functional port from its own registers and
// works on the sums; read data is registered here, at the macro.
module accumulator
  import attitude_pkg::*;
#(
  parameter int ANTENNA = 0
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              mbist_busy,

  input  logic              ram_men,
  input  logic              ram_wen,
  input  logic              ram_ren,
  input  logic [7:0]        ram_addr,
  input  logic [47:0]       ram_din,
  output logic [47:0]       read_data,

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

  logic        win_sel;
  logic        read_d1;
  logic        win_read_d1;
  logic        win_done_d1;
  logic        win_done_d2;
  logic [47:0] ram_dout;
  logic [47:0] rdata_q;

  assign win_sel = win_valid && win_macro == 4'(MACRO_ACC0 + ANTENNA);

  // Read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1 <= 1'b0;
      win_read_d1 <= 1'b0;
      win_done_d1 <= 1'b0;
      win_done_d2 <= 1'b0;
    end else begin
      read_d1 <= ram_men && ram_ren && !mbist_busy;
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

  assign read_data = rdata_q;
  assign win_rdata = {16'd0, rdata_q};
  assign win_done = win_done_d2;

  // RAM
  sram_1p_256x48 u_acc_ram (
    .clk            (clk),
    .rst_n          (rst_n),
    .men            (ram_men && !mbist_busy),
    .wen            (ram_wen),
    .ren            (ram_ren),
    .addr           (ram_addr),
    .din            (ram_din),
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
