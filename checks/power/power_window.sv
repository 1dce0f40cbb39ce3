// Strobe times and RAM accesses of the power window, a second top beside the testbench
`timescale 1ns/1ps

module power_window;

  int from_strobe = 1;
  int to_strobe = 3;
  int strobes = 0;
  bit active = 1'b0;

  initial begin
    void'($value$plusargs("power_from_strobe=%d", from_strobe));
    void'($value$plusargs("power_to_strobe=%d", to_strobe));
    $display("FIGURE power_strobes %0d %0d", from_strobe, to_strobe);
  end

  // The strobe counts at the clk edge that samples it, as the testbench times it
  always @(posedge attitude_engine_tb.clk) begin
    if (attitude_engine_tb.epoch_strobe === 1'b1 && attitude_engine_tb.rst_n === 1'b1) begin
      $display("FIGURE power_strobe_ns %0d %0.3f", strobes, $realtime);
      if (strobes == from_strobe) begin
        active = 1'b1;
        $display("FIGURE power_from_ns %0.3f", $realtime);
      end
      if (strobes == to_strobe) begin
        active = 1'b0;
        $display("FIGURE power_to_ns %0.3f", $realtime);
      end
      strobes++;
    end
  end

endmodule

// Clock edges of one RAM port inside the window, by the state of MEN, WEN and REN. The
// functional and BIST clock pins are counted apart, as the Liberty gives each its own energy.
module ram_port_count (
  input clk,
  input men,
  input wen,
  input ren,
  input bist_clk,
  input bist_men,
  input bist_wen,
  input bist_ren
);

  parameter string MASTER = "";
  parameter string PORT = "A";

  longint edges[8];
  longint bist_edges[8];
  longint unknown = 0;

  initial
    for (int index = 0; index < 8; index++) begin
      edges[index] = 0;
      bist_edges[index] = 0;
    end

  always @(posedge clk)
    if (power_window.active) begin
      if ($isunknown({men, wen, ren}))
        unknown++;
      else
        edges[{men, wen, ren}]++;
    end

  always @(posedge bist_clk)
    if (power_window.active) begin
      if ($isunknown({bist_men, bist_wen, bist_ren}))
        unknown++;
      else
        bist_edges[{bist_men, bist_wen, bist_ren}]++;
    end

  final begin
    $display("POWER ram %s %m %s_CLK edges %0d %0d %0d %0d %0d %0d %0d %0d", MASTER, PORT,
             edges[0], edges[1], edges[2], edges[3], edges[4], edges[5], edges[6], edges[7]);
    $display("POWER ram %s %m %s_BIST_CLK edges %0d %0d %0d %0d %0d %0d %0d %0d", MASTER, PORT,
             bist_edges[0], bist_edges[1], bist_edges[2], bist_edges[3],
             bist_edges[4], bist_edges[5], bist_edges[6], bist_edges[7]);
    if (unknown > 0)
      $display("POWER ram %s %m %s unknown %0d", MASTER, PORT, unknown);
  end

endmodule

bind RM_IHPSG13_1P_256x48_c2_bm_bist ram_port_count #(.MASTER("RM_IHPSG13_1P_256x48_c2_bm_bist"), .PORT("A")) u_power_count_a (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN),
  .bist_clk(A_BIST_CLK), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN));

bind RM_IHPSG13_1P_256x64_c2_bm_bist ram_port_count #(.MASTER("RM_IHPSG13_1P_256x64_c2_bm_bist"), .PORT("A")) u_power_count_a (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN),
  .bist_clk(A_BIST_CLK), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN));

bind RM_IHPSG13_2P_256x32_c2_bm_bist ram_port_count #(.MASTER("RM_IHPSG13_2P_256x32_c2_bm_bist"), .PORT("A")) u_power_count_a (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN),
  .bist_clk(A_BIST_CLK), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN));

bind RM_IHPSG13_2P_256x32_c2_bm_bist ram_port_count #(.MASTER("RM_IHPSG13_2P_256x32_c2_bm_bist"), .PORT("B")) u_power_count_b (
  .clk(B_CLK), .men(B_MEN), .wen(B_WEN), .ren(B_REN),
  .bist_clk(B_BIST_CLK), .bist_men(B_BIST_MEN), .bist_wen(B_BIST_WEN), .bist_ren(B_BIST_REN));
