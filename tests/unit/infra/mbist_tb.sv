// Window access and MBIST on every wrapper: a clean pass, injected faults located by macro, address and port,
// and the BIST_EN rule at each macro's pins while owners stop their functional traffic
`timescale 1ns/1ps
module mbist_tb;
  import attitude_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int errors = 0;
  int owner_delay;
  bit window_drop;
  string expect_result;
  int expect_macro;
  int expect_addr;
  int expect_port_b;

  initial begin
    if (!$value$plusargs("expect=%s", expect_result)) expect_result = "clean";
    if (!$value$plusargs("expect_macro=%d", expect_macro)) expect_macro = -1;
    if (!$value$plusargs("expect_addr=%d", expect_addr)) expect_addr = -1;
    if (!$value$plusargs("expect_port_b=%d", expect_port_b)) expect_port_b = 0;
    if (!$value$plusargs("owner_delay=%d", owner_delay)) owner_delay = 2;
    window_drop = $test$plusargs("window_drop");
  end

  always #3.65 clk = !clk;

  // Controller and broadcast bus
  logic                  start = 1'b0;
  logic [NUM_MACROS-1:0] collar_fail;
  logic [NUM_MACROS-1:0][7:0] collar_fail_addr;
  logic [NUM_MACROS-1:0] collar_fail_port_b;
  logic                  busy;
  logic                  done;
  logic                  fail;
  logic                  bist_en;
  logic                  bist_men;
  logic                  bist_wen;
  logic                  bist_ren;
  logic [7:0]            bist_addr;
  logic                  bist_wdata_bit;
  logic                  bist_checker;
  logic                  bist_port_b;
  logic                  bist_compare;
  logic                  bist_clear;

  mbist u_mbist (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .collar_fail    (collar_fail),
    .busy           (busy),
    .done           (done),
    .fail           (fail),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_wdata_bit),
    .bist_checker   (bist_checker),
    .bist_port_b    (bist_port_b),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear)
  );

  // Owners: random functional traffic, stopped a few cycles after MBIST turns busy
  logic owner_stop;
  logic [7:0] busy_history;

  always_ff @(posedge clk) begin
    busy_history <= {busy_history[6:0], busy};
  end

  assign owner_stop = busy || (owner_delay > 0 && |busy_history);

  logic owner_halt;
  logic window_phase = 1'b0;
  assign owner_halt = window_phase || (owner_delay == 0 ? busy : busy_history[owner_delay - 1]);

  // Register window, driven straight into the wrappers
  logic [NUM_MACROS-1:0] win_sel = '0;
  logic                  win_wen = 1'b0;
  logic                  win_ren = 1'b0;
  logic [7:0]            win_addr = 8'd0;
  logic [63:0]           win_wdata = 64'd0;
  logic [NUM_MACROS-1:0][63:0] win_dout;

  for (genvar m = 0; m < NUM_MACROS; m++) begin : g_macro
    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  addr;
    logic [63:0] data;

    always_ff @(posedge clk) begin
      men <= !owner_halt && rst_n && ($urandom % 3 != 0);
      wen <= $urandom;
      ren <= $urandom;
      addr <= $urandom;
      data <= {$urandom, $urandom};
    end

    if (m < 4) begin : g_acc
      logic [47:0] dout;
      assign win_dout[m] = {16'd0, dout};
      sram_1p_256x48 u_ram (
        .clk (clk), .rst_n (rst_n),
        .men (men), .wen (wen), .ren (ren), .addr (addr), .din (data[47:0]), .bm ('1), .dout (dout),
        .win_sel (win_sel[m]), .win_wen (win_wen), .win_ren (win_ren), .win_addr (win_addr), .win_wdata (win_wdata),
        .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren),
        .bist_addr (bist_addr), .bist_wdata_bit (bist_wdata_bit), .bist_checker (bist_checker),
        .bist_port_b (bist_port_b), .bist_compare (bist_compare), .bist_clear (bist_clear),
        .fail (collar_fail[m]), .fail_addr (collar_fail_addr[m]), .fail_port_b (collar_fail_port_b[m])
      );
      bist_enable_rule u_rule_a (.clk (clk), .name ("A"), .index (m), .bist_en (u_ram.u_macro.A_BIST_EN), .men (u_ram.u_macro.A_MEN), .bist_men (u_ram.u_macro.A_BIST_MEN));
    end else if (m < 4 + LANES) begin : g_cov
      logic [31:0] dout;
      assign win_dout[m] = {32'd0, dout};
      sram_2p_256x32 u_ram (
        .clk (clk), .rst_n (rst_n),
        .a_men (men && ren), .a_ren (ren), .a_addr (addr), .a_dout (dout),
        .b_men (men && wen), .b_wen (wen), .b_addr (~addr), .b_din (data[31:0]), .b_bm ('1),
        .win_sel (win_sel[m]), .win_wen (win_wen), .win_ren (win_ren), .win_addr (win_addr), .win_wdata (win_wdata),
        .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren),
        .bist_addr (bist_addr), .bist_wdata_bit (bist_wdata_bit), .bist_checker (bist_checker),
        .bist_port_b (bist_port_b), .bist_compare (bist_compare), .bist_clear (bist_clear),
        .fail (collar_fail[m]), .fail_addr (collar_fail_addr[m]), .fail_port_b (collar_fail_port_b[m])
      );
      bist_enable_rule u_rule_a (.clk (clk), .name ("A"), .index (m), .bist_en (u_ram.u_macro.A_BIST_EN), .men (u_ram.u_macro.A_MEN), .bist_men (u_ram.u_macro.A_BIST_MEN));
      bist_enable_rule u_rule_b (.clk (clk), .name ("B"), .index (m), .bist_en (u_ram.u_macro.B_BIST_EN), .men (u_ram.u_macro.B_MEN), .bist_men (u_ram.u_macro.B_BIST_MEN));
    end else begin : g_wide
      logic [63:0] dout;
      assign win_dout[m] = dout;
      sram_1p_256x64 u_ram (
        .clk (clk), .rst_n (rst_n),
        .men (men), .wen (wen), .ren (ren), .addr (addr), .din (data), .bm ('1), .dout (dout),
        .win_sel (win_sel[m]), .win_wen (win_wen), .win_ren (win_ren), .win_addr (win_addr), .win_wdata (win_wdata),
        .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren),
        .bist_addr (bist_addr), .bist_wdata_bit (bist_wdata_bit), .bist_checker (bist_checker),
        .bist_port_b (bist_port_b), .bist_compare (bist_compare), .bist_clear (bist_clear),
        .fail (collar_fail[m]), .fail_addr (collar_fail_addr[m]), .fail_port_b (collar_fail_port_b[m])
      );
      bist_enable_rule u_rule_a (.clk (clk), .name ("A"), .index (m), .bist_en (u_ram.u_macro.A_BIST_EN), .men (u_ram.u_macro.A_MEN), .bist_men (u_ram.u_macro.A_BIST_MEN));
    end
  end

  // Operation count of the broadcast: each background and port gets 5 reads and 5 writes per word
  int reads = 0;
  int writes = 0;
  int busy_cycles = 0;

  always @(posedge clk) begin
    if (bist_men && bist_ren) reads++;
    if (bist_men && bist_wen) writes++;
    if (busy) busy_cycles++;
  end

  // Window writes then reads every macro, taking precedence over the owner's port
  task automatic check_window();
    logic [63:0] words [NUM_MACROS][4];
    logic [63:0] mask;
    window_phase = 1'b1;
    repeat (3) @(posedge clk);
    for (int m = 0; m < NUM_MACROS; m++) begin
      for (int i = 0; i < 4; i++) begin
        words[m][i] = {$urandom, $urandom};
        @(negedge clk);
        win_sel = '0;
        win_sel[m] = 1'b1;
        win_wen = !(window_drop && m == 3 && i == 0);
        win_ren = 1'b0;
        win_addr = 8'(i * 67 + m);
        win_wdata = words[m][i];
      end
    end
    for (int m = 0; m < NUM_MACROS; m++) begin
      mask = m < 4 ? 64'h0000_FFFF_FFFF_FFFF : (m < 4 + LANES ? 64'h0000_0000_FFFF_FFFF : '1);
      for (int i = 0; i < 4; i++) begin
        @(negedge clk);
        win_sel = '0;
        win_sel[m] = 1'b1;
        win_wen = 1'b0;
        win_ren = 1'b1;
        win_addr = 8'(i * 67 + m);
        @(negedge clk);
        win_sel = '0;
        win_ren = 1'b0;
        if (win_dout[m] !== (words[m][i] & mask)) begin
          $error("window read of macro %0d word %0d gave %016x, wrote %016x", m, win_addr, win_dout[m], words[m][i] & mask);
          errors++;
        end
      end
    end
    @(negedge clk);
    win_sel = '0;
    window_phase = 1'b0;
  endtask

  task automatic run_mbist(input string what);
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    fork
      begin
        wait (done);
      end
      begin
        repeat (20000) @(posedge clk);
        $fatal(1, "UNIT FAIL mbist: %s did not finish", what);
      end
    join_any
    disable fork;
    @(posedge clk);
  endtask

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (50) @(posedge clk);
    check_window();

    run_mbist("run");
    $display("MBIST busy for %0d cycles, %0d reads, %0d writes, fail %b, flags %b", busy_cycles, reads, writes, fail, collar_fail);
    if (reads != 4 * 5 * 256 || writes != 4 * 5 * 256) begin
      $error("March C- operation count: %0d reads and %0d writes, expected 5120 each", reads, writes);
      errors++;
    end
    if (busy) begin
      $error("still busy after done");
      errors++;
    end

    if (expect_result == "clean") begin
      if (fail || collar_fail != '0) begin
        $error("clean RAMs failed: flags %b", collar_fail);
        errors++;
        for (int m = 0; m < NUM_MACROS; m++) begin
          if (collar_fail[m]) $display("  macro %0d address %0d port %s", m, collar_fail_addr[m], collar_fail_port_b[m] ? "B" : "A");
        end
      end
    end else begin
      if (!fail) begin
        $error("injected fault not reported");
        errors++;
      end
      for (int m = 0; m < NUM_MACROS; m++) begin
        if (collar_fail[m] != (m == expect_macro)) begin
          $error("macro %0d fail flag %b", m, collar_fail[m]);
          errors++;
        end
      end
      if (expect_macro >= 0 && collar_fail[expect_macro]) begin
        if (collar_fail_addr[expect_macro] != 8'(expect_addr) || collar_fail_port_b[expect_macro] != expect_port_b[0]) begin
          $error("macro %0d first failure at address %0d port %s, expected %0d port %s", expect_macro,
                 collar_fail_addr[expect_macro], collar_fail_port_b[expect_macro] ? "B" : "A",
                 expect_addr, expect_port_b ? "B" : "A");
          errors++;
        end
      end
    end

    // A second run starts from cleared results
    reads = 0;
    writes = 0;
    run_mbist("second run");
    if (expect_result == "clean" && (fail || collar_fail != '0)) begin
      $error("second clean run failed");
      errors++;
    end

    if (errors == 0) $display("UNIT PASS mbist");
    else $fatal(1, "UNIT FAIL mbist: %0d errors", errors);
    $finish;
  end

endmodule

// BIST_EN may change only with MEN and BIST_MEN low at the edges before, of and after the change
module bist_enable_rule (
  input logic  clk,
  input string name,
  input int    index,
  input logic  bist_en,
  input logic  men,
  input logic  bist_men
);
  logic en_q = 1'b0;
  logic quiet_q = 1'b1;
  logic changed_q = 1'b0;

  always @(posedge clk) begin
    logic quiet;
    quiet = !men && !bist_men;
    if ((bist_en !== en_q && !(quiet && quiet_q)) || (changed_q && !quiet)) begin
      $error("macro %0d port %s: BIST_EN changed with a memory enable high", index, name);
      mbist_tb.errors++;
    end
    changed_q <= bist_en !== en_q;
    en_q <= bist_en;
    quiet_q <= quiet;
  end
endmodule
