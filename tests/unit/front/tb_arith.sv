// Discriminator alone over full-range sums: one accumulator's sum port is
// played by the bench, and both residual words are compared with the model.
`timescale 1ns / 1ps

module tb_arith;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.65 clk = !clk;

  logic [1:0][31:0] buffer_power_ref = '0;
  logic [1:0][31:0] buffer_var_code = '0;
  logic [1:0][31:0] buffer_var_carrier = '0;
  logic [1:0][31:0] buffer_power_min = '0;
  logic [3:0][31:0] acc_pending = '0;
  logic [3:0][31:0] acc_pending_tag = '0;
  logic [3:0]       sum_request;
  logic [4:0]       sum_channel;
  logic [3:0]       sum_accept = '0;
  logic [3:0]       sum_valid = '0;
  logic [3:0][47:0] sum_data = '0;
  logic             write_valid;
  logic             write_buffer;
  logic [7:0]       write_slot;
  logic [63:0]      write_data;
  logic             write_keep;
  logic             write_ready = 1'b1;
  logic             closed_pending;
  logic             disc_active;

  discriminator u_discriminator (
    .clk                (clk),
    .rst_n              (rst_n),
    .track_enable       (1'b1),
    .open_buffer        (1'b0),
    .buffer_power_ref   (buffer_power_ref),
    .buffer_var_code    (buffer_var_code),
    .buffer_var_carrier (buffer_var_carrier),
    .buffer_power_min   (buffer_power_min),
    .channel_held       (32'd0),
    .acc_pending        (acc_pending),
    .acc_pending_tag    (acc_pending_tag),
    .sum_request        (sum_request),
    .sum_channel        (sum_channel),
    .sum_accept         (sum_accept),
    .sum_valid          (sum_valid),
    .sum_data           (sum_data),
    .input_work_tags    (2'b00),
    .acc_work_tags      ('0),
    .write_valid        (write_valid),
    .write_buffer       (write_buffer),
    .write_slot         (write_slot),
    .write_data         (write_data),
    .write_keep         (write_keep),
    .write_ready        (write_ready),
    .closed_pending     (closed_pending),
    .disc_active        (disc_active)
  );

  int errors = 0;
  int checks = 0;
  int busy_cycles = 0;

  task automatic compare(input string name, input logic [63:0] seen, input logic [63:0] expected);
    checks++;
    if (seen !== expected) begin
      $error("%s: %h, expected %h", name, seen, expected);
      errors++;
    end
  endtask

  // One sum through the port: pending flag, accept, three beats, two writes
  // The carrier word, written second, carries the keep bit that loads the slot pair's flag
  int keep_checks = 0;

  task automatic discriminate(input logic [5:0][23:0] taps, input logic tag,
                              input logic [63:0] code_word, input logic [63:0] carrier_word,
                              input logic keep);
    logic [1:0] antenna;
    logic [4:0] channel;
    int waited;
    antenna = 2'($urandom);
    channel = 5'($urandom);
    @(negedge clk);
    acc_pending[antenna][channel] = 1'b1;
    acc_pending_tag[antenna][channel] = tag;
    waited = 0;
    while (!(sum_request[antenna] && sum_channel == channel)) begin
      @(negedge clk);
      if (++waited > 200) $fatal(1, "no sum request");
    end
    sum_accept[antenna] = 1'b1;
    @(negedge clk);
    sum_accept[antenna] = 1'b0;
    acc_pending[antenna][channel] = 1'b0;
    repeat (1 + $urandom % 3) @(negedge clk);
    for (int beat = 0; beat < 3; beat++) begin
      sum_valid[antenna] = 1'b1;
      sum_data[antenna] = {taps[5 - 2 * beat - 1], taps[5 - 2 * beat]};
      @(negedge clk);
      sum_valid[antenna] = 1'b0;
      sum_data[antenna] = 'x;
    end
    for (int word = 0; word < 2; word++) begin
      waited = 0;
      write_ready = ($urandom % 4) != 0;
      while (!(write_valid && write_ready)) begin
        @(negedge clk);
        write_ready = ($urandom % 4) != 0;
        if (++waited > 1000) $fatal(1, "no residual write");
      end
      busy_cycles += waited;
      compare("slot", {56'd0, write_slot}, {56'd0, antenna, channel, word[0]});
      compare("buffer", {63'd0, write_buffer}, {63'd0, tag});
      compare(word == 0 ? "code" : "carrier", write_data, word == 0 ? code_word : carrier_word);
      if (word == 1) begin
        compare("keep", {63'd0, write_keep}, {63'd0, keep});
        keep_checks++;
      end
      @(negedge clk);
    end
    write_ready = 1'b1;
  endtask

  initial begin
    string vectors;
    string command;
    int file;
    int code;
    int sums;
    logic [5:0][23:0] taps;
    logic [31:0] value [3];
    logic [63:0] expected [2];
    logic [31:0] floor;
    logic keep;
    int kept;
    logic tag;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(vectors, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", vectors);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    sums = 0;
    kept = 0;

    while (!$feof(file)) begin
      code = $fscanf(file, "%s", command);
      if (code != 1 || command == "done") begin
        break;
      end
      if (command != "sum") begin
        $fatal(1, "unknown command %s", command);
      end
      // Taps in file order: early I, early Q, prompt I, prompt Q, late I, late Q
      code = $fscanf(file, "%h %h %h %h %h %h", taps[5], taps[4], taps[3], taps[2], taps[1], taps[0]);
      code = $fscanf(file, "%h %h %h %h %h", value[0], value[1], value[2], expected[0], expected[1]);
      code = $fscanf(file, "%h %d", floor, keep);
      if (code != 2) begin
        $fatal(1, "sum line without its power floor and keep bit");
      end
      // The other buffer holds values that must not be used
      tag = 1'($urandom);
      buffer_power_ref[tag] = value[0];
      buffer_var_code[tag] = value[1];
      buffer_var_carrier[tag] = value[2];
      buffer_power_ref[!tag] = ~value[0];
      buffer_var_code[!tag] = ~value[1];
      buffer_var_carrier[!tag] = ~value[2];
      buffer_power_min[tag] = floor;
      buffer_power_min[!tag] = ~floor;
      discriminate(taps, tag, expected[0], expected[1], keep);
      sums++;
      kept += keep;
    end
    $fclose(file);

    if (command != "done") begin
      $fatal(1, "vector file ended before its done line");
    end
    $display("arith: %0d sums, %0d checks, %0d errors, %0d keep bits checked, %0d sums kept",
             sums, checks, errors, keep_checks, kept);
    if (errors != 0 || checks == 0 || keep_checks != sums || kept == 0 || kept == sums) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
