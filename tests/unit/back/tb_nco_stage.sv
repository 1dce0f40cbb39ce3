// NCO stage against the model: words, both RAM images after each catch-up and epoch, link rule under random ready
module tb_nco_stage;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  int errors = 0;

  logic        catch_up_start;
  logic        start;
  logic        done;
  logic [31:0] channel_mask;
  logic [31:0] elapsed_epochs;
  logic [31:0] correction_strobes;
  logic        mbist_busy;
  logic        pred_rd_en;
  logic        pred_wr_en;
  logic [7:0]  pred_rd_addr;
  logic [63:0] pred_rd_data;
  logic [63:0] pred_wr_data;
  logic        nco_mul_valid;
  logic [31:0] nco_mul_rate;
  logic [31:0] nco_mul_count;
  logic        nco_mul_done;
  logic [31:0] nco_mul_product;
  logic        nco_valid;
  logic [71:0] nco_data;
  logic        nco_ready;
  logic [31:0] channel_hold_clear;
  logic        words_taken;
  logic        win_valid;
  logic        win_write;
  logic [3:0]  win_macro;
  logic [7:0]  win_addr;
  logic [63:0] win_wdata;
  logic [63:0] win_rdata;
  logic        win_done;
  logic        bist_fail;
  logic [7:0]  bist_fail_addr;
  logic        bist_fail_port_b;

  nco_stage dut (
    .bist_en        (1'b0),
    .bist_men       (1'b0),
    .bist_wen       (1'b0),
    .bist_ren       (1'b0),
    .bist_addr      (8'd0),
    .bist_wdata_bit (1'b0),
    .bist_checker   (1'b0),
    .bist_port_b    (1'b0),
    .bist_compare   (1'b0),
    .bist_clear     (1'b0),
    .*
  );

  // Prediction RAM port as the predictor serves it: read data three cycles on, then held,
  // and write data taken at the macro edge a cycle after the request
  logic [63:0] pred_memory [128];
  logic        pred_en_macro;
  logic        pred_en_data;
  logic        pred_write_macro = 1'b0;
  logic [7:0]  pred_addr_macro;
  logic [7:0]  pred_addr_data;

  always @(posedge clk) begin
    pred_en_macro <= pred_rd_en;
    pred_write_macro <= pred_wr_en;
    pred_addr_macro <= pred_rd_addr;
    pred_en_data <= pred_en_macro;
    pred_addr_data <= pred_addr_macro;
    if (pred_en_data) begin
      pred_rd_data <= pred_memory[pred_addr_data[6:0]];
    end
    if (pred_write_macro) begin
      pred_memory[pred_addr_macro[6:0]] <= pred_wr_data;
    end
    if (pred_rd_en && pred_wr_en) begin
      $error("prediction RAM read and write in one cycle");
      errors++;
    end
  end

  // Catch-up products through the predictor's multiplier, taken from its accumulator
  logic signed [67:0] product;

  shared_multiplier u_multiplier (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (nco_mul_valid),
    .in_load     (1'b1),
    .in_subtract (1'b0),
    .in_bias     (3'd0),
    .in_tag      (1'b1),
    .a           (nco_mul_rate),
    .b           ({1'b0, nco_mul_count}),
    .busy        (),
    .tag_done    (nco_mul_done),
    .accumulator (product)
  );

  assign nco_mul_product = product[31:0];

  // Vectors
  string       vectors;
  int          epochs;
  int          word_total;
  logic [63:0] initial_ram [256];
  logic [31:0] control [64];
  logic [63:0] predictions [2048];
  logic [71:0] expected_words [8192];
  logic [63:0] expected_ram [4096];
  logic [63:0] expected_pred [2048];
  logic [63:0] expected_catch_up [4096];

  int ready_mode;
  int cycle_in_epoch;

  // Handshake rule: a shown word stays until taken
  logic        held_valid = 1'b0;
  logic [71:0] held_data;

  always @(posedge clk) begin
    if (rst_n && held_valid && !(nco_valid && nco_data == held_data)) begin
      $error("NCO word withdrawn or changed before it was taken");
      errors++;
    end
    held_valid <= nco_valid && !nco_ready;
    held_data <= nco_data;
  end

  always @(negedge clk) begin
    cycle_in_epoch++;
    case (ready_mode)
      0: nco_ready <= 1'b1;
      1: nco_ready <= $urandom_range(1);
      2: nco_ready <= cycle_in_epoch[0];
      3: nco_ready <= cycle_in_epoch > 200 && (cycle_in_epoch % 97) > 40;
      default: nco_ready <= ($urandom_range(9) == 0);
    endcase
  end

  // Collected words and hold releases
  logic [71:0] received [$];
  int          back_to_back;
  logic        taken_last = 1'b0;
  logic [31:0] expected_clear = 32'd0;
  int          done_count;
  int          cycle = 0;
  int          last_taken_cycle;
  int          done_cycle;
  logic        catching_up = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (channel_hold_clear !== expected_clear || words_taken !== (expected_clear != 32'd0)) begin
        $error("hold clear %h and words taken %b, expected %h", channel_hold_clear, words_taken, expected_clear);
        errors++;
      end
      expected_clear <= (nco_valid && nco_ready && nco_data[71]) ? channel_mask : 32'd0;
      if (nco_valid && nco_ready) begin
        received.push_back(nco_data);
        if (taken_last) begin
          back_to_back++;
        end
      end
      taken_last <= nco_valid && nco_ready;
      if (done) begin
        done_count++;
        done_cycle = cycle;
      end
      if (nco_valid && nco_ready && nco_data[71]) begin
        last_taken_cycle = cycle;
      end
      if (catching_up && (nco_valid || pred_wr_en)) begin
        $error("NCO word or prediction RAM write during the catch-up");
        errors++;
      end
      cycle++;
    end
  end

  task automatic window(input logic write, input logic [7:0] address, input logic [63:0] data, output logic [63:0] read_data);
    @(posedge clk);
    win_valid <= 1'b1;
    win_write <= write;
    win_macro <= 4'(attitude_pkg::MACRO_NCO);
    win_addr <= address;
    win_wdata <= data;
    @(posedge clk);
    win_valid <= 1'b0;
    while (!win_done) begin
      @(posedge clk);
    end
    read_data = win_rdata;
  endtask

  initial begin
    int word_index;
    logic [63:0] read_data;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "UNIT FAIL tb_nco_stage: no +vectors");
    end
    begin
      int handle;
      handle = $fopen({vectors, "/nco_meta.txt"}, "r");
      if (handle == 0) begin
        $fatal(1, "UNIT FAIL tb_nco_stage: no vectors in %s", vectors);
      end
      void'($fscanf(handle, "%d %d", epochs, word_total));
      $fclose(handle);
    end
    $readmemh({vectors, "/nco_init.hex"}, initial_ram);
    $readmemh({vectors, "/nco_control.hex"}, control);
    $readmemh({vectors, "/nco_pred.hex"}, predictions);
    $readmemh({vectors, "/nco_words.hex"}, expected_words);
    $readmemh({vectors, "/nco_ram.hex"}, expected_ram);
    $readmemh({vectors, "/nco_pred_after.hex"}, expected_pred);
    $readmemh({vectors, "/nco_catch_up.hex"}, expected_catch_up);

    catch_up_start = 1'b0;
    start = 1'b0;
    mbist_busy = 1'b0;
    win_valid = 1'b0;
    win_write = 1'b0;
    win_macro = 4'd0;
    win_addr = 8'd0;
    win_wdata = 64'd0;
    channel_mask = 32'd0;
    elapsed_epochs = 32'd1;
    correction_strobes = 32'd0;
    ready_mode = 0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int address = 0; address < 256; address++) begin
      window(1'b1, 8'(address), initial_ram[address], read_data);
    end

    word_index = 0;
    for (int epoch = 0; epoch < epochs; epoch++) begin
      int count;
      int late;
      channel_mask = control[4 * epoch];
      elapsed_epochs = control[4 * epoch + 1];
      count = control[4 * epoch + 2];
      late = control[4 * epoch + 3];

      // Catch-up on the last work's prediction RAM image, with k of the last work
      if (elapsed_epochs != 32'd1) begin
        int catch_up_start_cycle;
        correction_strobes = (epoch > 0) ? control[4 * epoch - 1] : 32'd0;
        done_count = 0;
        catching_up = 1'b1;
        @(posedge clk);
        catch_up_start <= 1'b1;
        catch_up_start_cycle = cycle;
        @(posedge clk);
        catch_up_start <= 1'b0;
        fork
          begin
            wait (done_count > 0);
          end
          begin
            repeat (60000) @(posedge clk);
            $error("epoch %0d: no done after the catch-up", epoch);
            errors++;
          end
        join_any
        disable fork;
        catching_up = 1'b0;
        $display("epoch %0d: catch-up with m = %0d and k = %0d done %0d cycles after its start",
                 epoch, elapsed_epochs, correction_strobes, done_cycle - catch_up_start_cycle);
        repeat (10) @(posedge clk);
        if (done_count != 1) begin
          $error("epoch %0d: %0d done pulses after the catch-up", epoch, done_count);
          errors++;
        end
        for (int address = 0; address < 256; address++) begin
          window(1'b0, 8'(address), 64'd0, read_data);
          if (read_data !== expected_catch_up[256 * epoch + address]) begin
            $error("epoch %0d NCO RAM word %0d after the catch-up: got %h expected %h", epoch, address, read_data,
                   expected_catch_up[256 * epoch + address]);
            errors++;
          end
        end
      end

      // The send reads no k, so it carries a decoy from here
      correction_strobes = 32'h5A5A_0003;
      for (int k = 0; k < 128; k++) begin
        pred_memory[k] = predictions[128 * epoch + k];
      end
      ready_mode = epoch % 5;
      cycle_in_epoch = 0;
      received.delete();
      back_to_back = 0;
      done_count = 0;
      last_taken_cycle = -1;

      @(posedge clk);
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      fork
        begin
          wait (done_count > 0);
        end
        begin
          repeat (20000) @(posedge clk);
          $error("epoch %0d: no done", epoch);
          errors++;
        end
      join_any
      disable fork;
      repeat (10) @(posedge clk);

      if (received.size() != count || done_count != 1) begin
        $error("epoch %0d: %0d words of %0d, %0d done pulses", epoch, received.size(), count, done_count);
        errors++;
      end
      for (int i = 0; i < count && i < received.size(); i++) begin
        if (received[i] !== expected_words[word_index + i]) begin
          $error("epoch %0d word %0d: got %h expected %h", epoch, i, received[i], expected_words[word_index + i]);
          errors++;
        end
      end
      word_index += count;

      // Nothing runs after the word marked last
      if (count > 0) begin
        $display("epoch %0d: %0d words, k = %0d, done %0d cycles after the last word was taken",
                 epoch, count, late, done_cycle - last_taken_cycle);
        if (done_cycle - last_taken_cycle > 4) begin
          $error("epoch %0d: done %0d cycles after the last word, at most 4",
                 epoch, done_cycle - last_taken_cycle);
          errors++;
        end
      end

      for (int k = 0; k < 128; k++) begin
        if (pred_memory[k] !== expected_pred[128 * epoch + k]) begin
          $error("epoch %0d prediction RAM word %0d: got %h expected %h", epoch, k, pred_memory[k], expected_pred[128 * epoch + k]);
          errors++;
        end
      end
      if (ready_mode == 3 && count > 8 && back_to_back < 2) begin
        $error("epoch %0d: only %0d back-to-back transfers after a stall", epoch, back_to_back);
        errors++;
      end

      for (int address = 0; address < 256; address++) begin
        window(1'b0, 8'(address), 64'd0, read_data);
        if (read_data !== expected_ram[256 * epoch + address]) begin
          $error("epoch %0d NCO RAM word %0d: got %h expected %h", epoch, address, read_data, expected_ram[256 * epoch + address]);
          errors++;
        end
      end
    end

    if (word_index != word_total) begin
      $error("checked %0d words of %0d", word_index, word_total);
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS tb_nco_stage: %0d epochs, %0d words", epochs, word_index);
    end else begin
      $fatal(1, "UNIT FAIL tb_nco_stage: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "UNIT FAIL tb_nco_stage: watchdog");
  end

endmodule
