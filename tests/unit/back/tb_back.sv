// Sequencer, predictor, NCO stage and state output together, each unit behind a gate model
// opened by its own clock request, with a filter stand-in. Six works against the model,
// with an overrun, two page switches and configuration changes right after each capture.
module tb_back;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // Gate model: enable flop on the root clock, then a latch open while the clock is low
  logic filter_request;
  logic pred_request;
  logic nco_request;
  logic state_request;
  logic window_request;
  logic filter_enable = 1'b0;
  logic pred_enable = 1'b0;
  logic nco_enable = 1'b0;
  logic state_enable = 1'b0;
  logic filter_latch;
  logic pred_latch;
  logic nco_latch;
  logic state_latch;
  logic filter_clk;
  logic pred_clk;
  logic nco_clk;
  logic state_clk;

  always @(posedge clk) begin
    filter_enable <= filter_request;
    pred_enable <= pred_request || window_request;
    nco_enable <= nco_request || window_request;
    state_enable <= state_request;
  end

  always @(*) begin
    if (!clk) begin
      filter_latch = filter_enable;
      pred_latch = pred_enable;
      nco_latch = nco_enable;
      state_latch = state_enable;
    end
  end

  assign filter_clk = clk && filter_latch;
  assign pred_clk = clk && pred_latch;
  assign nco_clk = clk && nco_latch;
  assign state_clk = clk && state_latch;

  // Sequencer
  logic        epoch_strobe;
  logic        track_enable;
  logic        page_mark_ready;
  logic        buffer_swap;
  logic        open_buffer;
  logic        config_capture;
  logic        filter_start;
  logic [31:0] elapsed_epochs;
  logic        closed_buffer;
  logic        filter_done;
  logic        state_start;
  logic        state_done;
  logic        predict_start;
  logic        page_switch;
  logic        predict_done;
  logic        catch_up_start;
  logic        nco_start;
  logic        nco_done;
  logic        words_taken;
  logic [31:0] correction_strobes;
  logic        tracking;
  logic        busy;
  logic        overrun_sticky;
  logic [15:0] overrun_count;
  logic [31:0] epoch_count;
  logic        page_pending;
  logic        active_page;
  logic        resid_request;

  sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .epoch_strobe         (epoch_strobe),
    .track_enable         (track_enable),
    .mbist_busy           (1'b0),
    .status_clear_overrun (1'b0),
    .page_mark_ready      (page_mark_ready),
    .buffer_swap          (buffer_swap),
    .tracking_strobe      (),
    .open_buffer          (open_buffer),
    .closed_pending       (1'b0),
    .config_capture       (config_capture),
    .filter_start         (filter_start),
    .elapsed_epochs       (elapsed_epochs),
    .closed_buffer        (closed_buffer),
    .filter_done          (filter_done),
    .state_start          (state_start),
    .state_done           (state_done),
    .predict_start        (predict_start),
    .page_switch          (page_switch),
    .predict_done         (predict_done),
    .catch_up_start       (catch_up_start),
    .nco_start            (nco_start),
    .nco_done             (nco_done),
    .words_taken          (words_taken),
    .correction_strobes   (correction_strobes),
    .tracking             (tracking),
    .busy                 (busy),
    .overrun_sticky       (overrun_sticky),
    .overrun_count        (overrun_count),
    .epoch_count          (epoch_count),
    .header_epoch_count   (),
    .page_pending         (page_pending),
    .active_page          (active_page),
    .resid_request        (resid_request),
    .filter_request       (filter_request),
    .pred_request         (pred_request),
    .nco_request          (nco_request),
    .state_request        (state_request)
  );

  // Predictor
  logic [31:0]       channel_enable;
  logic [8:0][31:0]  baselines;
  logic [31:0]       epoch_seconds;
  logic [13:0][31:0] state;
  logic [8:0]        update_count;
  logic [31:0]       predicted_channels;
  logic [31:0]       channel_hold_set;
  logic              channel_hold_set_valid;
  logic              row_req;
  logic [7:0]        row_slot;
  logic              row_valid;
  logic [6:0][31:0]  row_h;
  logic              pred_rd_en;
  logic              pred_wr_en;
  logic [7:0]        pred_rd_addr;
  logic [63:0]       pred_rd_data;
  logic [63:0]       pred_wr_data;
  logic              nco_mul_valid;
  logic [31:0]       nco_mul_rate;
  logic [31:0]       nco_mul_count;
  logic              nco_mul_done;
  logic [31:0]       nco_mul_product;
  logic              geo_valid;
  logic              geo_write;
  logic [6:0]        geo_addr;
  logic [63:0]       geo_wdata;
  logic [63:0]       geo_rdata;
  logic              geo_done;
  logic              win_valid;
  logic              win_write;
  logic [3:0]        win_macro;
  logic [7:0]        win_addr;
  logic [63:0]       win_wdata;
  logic [63:0]       pred_win_rdata;
  logic              pred_win_done;
  logic [63:0]       nco_win_rdata;
  logic              nco_win_done;

  geometry_predictor u_predictor (
    .clk                    (pred_clk),
    .rst_n                  (rst_n),
    .config_capture         (config_capture),
    .predict_start          (predict_start),
    .page_switch            (page_switch),
    .predict_done           (predict_done),
    .active_page            (active_page),
    .epoch_count            (epoch_count),
    .channel_enable         (channel_enable),
    .baselines              (baselines),
    .epoch_seconds          (epoch_seconds),
    .state                  (state),
    .mbist_busy             (1'b0),
    .predicted_channels     (predicted_channels),
    .channel_hold_set       (channel_hold_set),
    .channel_hold_set_valid (channel_hold_set_valid),
    .row_req                (row_req),
    .row_slot               (row_slot),
    .row_valid              (row_valid),
    .row_h                  (row_h),
    .pred_rd_en             (pred_rd_en),
    .pred_wr_en             (pred_wr_en),
    .pred_rd_addr           (pred_rd_addr),
    .pred_rd_data           (pred_rd_data),
    .pred_wr_data           (pred_wr_data),
    .nco_mul_valid          (nco_mul_valid),
    .nco_mul_rate           (nco_mul_rate),
    .nco_mul_count          (nco_mul_count),
    .nco_mul_done           (nco_mul_done),
    .nco_mul_product        (nco_mul_product),
    .geo_valid              (geo_valid),
    .geo_write              (geo_write),
    .geo_addr               (geo_addr),
    .geo_wdata              (geo_wdata),
    .geo_rdata              (geo_rdata),
    .geo_done               (geo_done),
    .win_valid              (win_valid),
    .win_write              (win_write),
    .win_macro              (win_macro),
    .win_addr               (win_addr),
    .win_wdata              (win_wdata),
    .win_rdata              (pred_win_rdata),
    .win_done               (pred_win_done),
    .bist_en                (1'b0),
    .bist_men               (1'b0),
    .bist_wen               (1'b0),
    .bist_ren               (1'b0),
    .bist_addr              (8'd0),
    .bist_wdata_bit         (1'b0),
    .bist_checker           (1'b0),
    .bist_port_b            (1'b0),
    .bist_compare           (1'b0),
    .bist_clear             (1'b0),
    .pred_bist_fail         (),
    .pred_bist_fail_addr    (),
    .pred_bist_fail_port_b  (),
    .geom_bist_fail         (),
    .geom_bist_fail_addr    (),
    .geom_bist_fail_port_b  ()
  );

  // NCO stage
  logic        nco_valid;
  logic [71:0] nco_data;
  logic        nco_ready;
  logic [31:0] channel_hold_clear;

  nco_stage u_nco (
    .clk                (nco_clk),
    .rst_n              (rst_n),
    .catch_up_start     (catch_up_start),
    .start              (nco_start),
    .done               (nco_done),
    .channel_mask       (predicted_channels),
    .elapsed_epochs     (elapsed_epochs),
    .correction_strobes (correction_strobes),
    .mbist_busy         (1'b0),
    .pred_rd_en         (pred_rd_en),
    .pred_wr_en         (pred_wr_en),
    .pred_rd_addr       (pred_rd_addr),
    .pred_rd_data       (pred_rd_data),
    .pred_wr_data       (pred_wr_data),
    .nco_mul_valid      (nco_mul_valid),
    .nco_mul_rate       (nco_mul_rate),
    .nco_mul_count      (nco_mul_count),
    .nco_mul_done       (nco_mul_done),
    .nco_mul_product    (nco_mul_product),
    .nco_valid          (nco_valid),
    .nco_data           (nco_data),
    .nco_ready          (nco_ready),
    .channel_hold_clear (channel_hold_clear),
    .words_taken        (words_taken),
    .win_valid          (win_valid),
    .win_write          (win_write),
    .win_macro          (win_macro),
    .win_addr           (win_addr),
    .win_wdata          (win_wdata),
    .win_rdata          (nco_win_rdata),
    .win_done           (nco_win_done),
    .bist_en            (1'b0),
    .bist_men           (1'b0),
    .bist_wen           (1'b0),
    .bist_ren           (1'b0),
    .bist_addr          (8'd0),
    .bist_wdata_bit     (1'b0),
    .bist_checker       (1'b0),
    .bist_port_b        (1'b0),
    .bist_compare       (1'b0),
    .bist_clear         (1'b0),
    .bist_fail          (),
    .bist_fail_addr     (),
    .bist_fail_port_b   ()
  );

  // State output
  logic        state_valid;
  logic [63:0] state_data;
  logic        state_ready;

  state_output u_state (
    .clk            (state_clk),
    .rst_n          (rst_n),
    .start          (state_start),
    .done           (state_done),
    .epoch_count    (epoch_count),
    .elapsed_epochs (elapsed_epochs),
    .update_count   (update_count),
    .active_page    (active_page),
    .state          (state),
    .state_valid    (state_valid),
    .state_data     (state_data),
    .state_ready    (state_ready)
  );

  // Vectors
  string        vectors;
  int           works;
  int           word_total;
  logic [63:0]  geometry [256];
  logic [63:0]  nco_init [256];
  logic [31:0]  control [256];
  logic [71:0]  writes [256];
  logic [231:0] expected_rows [64];
  logic [63:0]  expected_beats [64];
  logic [71:0]  expected_words [4096];

  int errors = 0;

  // Filter stand-in on its own gated clock: asks for three rows, then reports the state
  int               work_index = 0;
  int               filter_count = -1;
  logic [13:0][31:0] next_state;
  logic [8:0]        next_updates;
  logic [31:0]       expected_elapsed;

  always @(posedge filter_clk) begin
    filter_done <= 1'b0;
    if (filter_start) begin
      filter_count <= 400;
      if (elapsed_epochs !== expected_elapsed) begin
        $error("work %0d: filter started with m = %0d, expected %0d", work_index, elapsed_epochs, expected_elapsed);
        errors++;
      end
    end else if (filter_count > 0) begin
      filter_count <= filter_count - 1;
    end else if (filter_count == 0) begin
      state <= next_state;
      update_count <= next_updates;
      filter_done <= 1'b1;
      filter_count <= -1;
    end
  end

  task automatic check_row(input int index);
    int latency;
    @(posedge clk);
    row_req <= 1'b1;
    row_slot <= expected_rows[index][231:224];
    @(posedge clk);
    row_req <= 1'b0;
    latency = 1;
    while (!row_valid && latency < 40) begin
      @(posedge clk);
      latency++;
    end
    if (!row_valid || row_h !== expected_rows[index][223:0]) begin
      $error("row %0d: got %h expected %h after %0d cycles", index, row_h, expected_rows[index][223:0], latency);
      errors++;
    end
  endtask

  // Links: random ready, every transfer collected
  logic [71:0] words [$];
  logic [63:0] beats [$];

  always @(negedge clk) begin
    nco_ready <= $urandom_range(3) != 0;
    state_ready <= $urandom_range(2) != 0;
  end

  always @(posedge clk) begin
    if (rst_n && nco_valid && nco_ready) begin
      words.push_back(nco_data);
    end
    if (rst_n && state_valid && state_ready) begin
      beats.push_back(state_data);
    end
  end

  // Register port stand-in: window and geometry accesses with the clock request held
  task automatic window(input logic [3:0] macro, input logic [7:0] address, input logic [63:0] data);
    window_request <= 1'b1;
    repeat (4) @(posedge clk);
    win_valid <= 1'b1;
    win_write <= 1'b1;
    win_macro <= macro;
    win_addr <= address;
    win_wdata <= data;
    @(posedge clk);
    win_valid <= 1'b0;
    while (!(pred_win_done || nco_win_done)) begin
      @(posedge clk);
    end
    @(posedge clk);
    window_request <= 1'b0;
  endtask

  task automatic geometry_write(input logic [6:0] address, input logic [63:0] data);
    window_request <= 1'b1;
    repeat (4) @(posedge clk);
    geo_valid <= 1'b1;
    geo_write <= 1'b1;
    geo_addr <= address;
    geo_wdata <= data;
    @(posedge clk);
    geo_valid <= 1'b0;
    while (!geo_done) begin
      @(posedge clk);
    end
    @(posedge clk);
    window_request <= 1'b0;
  endtask

  task automatic strobe();
    @(posedge clk);
    epoch_strobe <= 1'b1;
    @(posedge clk);
    epoch_strobe <= 1'b0;
  endtask

  initial begin
    int write_index;
    int row_index;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "UNIT FAIL tb_back: no +vectors");
    end
    begin
      int handle;
      handle = $fopen({vectors, "/back_meta.txt"}, "r");
      if (handle == 0) begin
        $fatal(1, "UNIT FAIL tb_back: no vectors in %s", vectors);
      end
      void'($fscanf(handle, "%d %d", works, word_total));
      $fclose(handle);
    end
    $readmemh({vectors, "/back_geometry.hex"}, geometry);
    $readmemh({vectors, "/back_nco_init.hex"}, nco_init);
    $readmemh({vectors, "/back_control.hex"}, control);
    $readmemh({vectors, "/back_writes.hex"}, writes);
    $readmemh({vectors, "/back_rows.hex"}, expected_rows);
    $readmemh({vectors, "/back_beats.hex"}, expected_beats);
    $readmemh({vectors, "/back_words.hex"}, expected_words);

    epoch_strobe = 1'b0;
    track_enable = 1'b0;
    page_mark_ready = 1'b0;
    window_request = 1'b0;
    channel_enable = 32'd0;
    baselines = '0;
    epoch_seconds = 32'd0;
    state = '0;
    update_count = 9'd0;
    row_req = 1'b0;
    row_slot = 8'd0;
    geo_valid = 1'b0;
    geo_write = 1'b0;
    geo_addr = 7'd0;
    geo_wdata = 64'd0;
    win_valid = 1'b0;
    win_write = 1'b0;
    win_macro = 4'd0;
    win_addr = 8'd0;
    win_wdata = 64'd0;
    filter_done = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Tracking stopped: both geometry pages and the NCO RAM through the window
    for (int address = 0; address < 256; address++) begin
      window(4'(attitude_pkg::MACRO_GEOM), 8'(address), geometry[address]);
    end
    for (int address = 0; address < 256; address++) begin
      window(4'(attitude_pkg::MACRO_NCO), 8'(address), nco_init[address]);
    end

    track_enable <= 1'b1;
    repeat (20) @(posedge clk);

    write_index = 0;
    row_index = 0;
    for (int work = 0; work < works; work++) begin
      int base;
      base = 29 * work;
      work_index = work;

      // Registers in force at this strobe, and what the filter will report
      channel_enable = control[base + 3];
      epoch_seconds = control[base + 4];
      next_updates = 9'(control[base + 5]);
      for (int i = 0; i < 14; i++) begin
        next_state[i] = control[base + 6 + i];
      end
      for (int i = 0; i < 9; i++) begin
        baselines[i] = control[base + 20 + i];
      end
      expected_elapsed = (control[base] != 0) ? 32'd2 : 32'd1;
      strobe();

      // Registers written right after the capture belong to the next work
      while (!config_capture) begin
        @(posedge clk);
      end
      @(posedge clk);
      channel_enable <= $urandom();
      epoch_seconds <= $urandom();
      baselines <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};

      // During the filter: rows, geometry writes to the inactive page, the page mark, and
      // the strobe that overruns before the next work
      for (int i = 0; i < 3; i++) begin
        check_row(row_index);
        row_index++;
      end
      for (int i = 0; i < control[base + 1]; i++) begin
        geometry_write(writes[write_index][70:64], writes[write_index][63:0]);
        write_index++;
      end
      if (control[base + 2] != 0) begin
        @(posedge clk);
        page_mark_ready <= 1'b1;
        @(posedge clk);
        page_mark_ready <= 1'b0;
      end
      if (work + 1 < works && control[base + 29] != 0) begin
        strobe();
      end
      if (!busy) begin
        $error("work %0d ended before the filter stand-in", work);
        errors++;
      end

      while (busy) begin
        @(posedge clk);
      end
      repeat ($urandom_range(20, 300)) @(posedge clk);
    end

    if (beats.size() != 8 * works) begin
      $error("%0d state beats, expected %0d", beats.size(), 8 * works);
      errors++;
    end
    for (int i = 0; i < beats.size() && i < 8 * works; i++) begin
      if (beats[i] !== expected_beats[i]) begin
        $error("state beat %0d: got %h expected %h", i, beats[i], expected_beats[i]);
        errors++;
      end
    end
    if (words.size() != word_total) begin
      $error("%0d NCO words, expected %0d", words.size(), word_total);
      errors++;
    end
    for (int i = 0; i < words.size() && i < word_total; i++) begin
      if (words[i] !== expected_words[i]) begin
        $error("NCO word %0d: got %h expected %h", i, words[i], expected_words[i]);
        errors++;
      end
    end
    if (overrun_count != 16'd1) begin
      $error("overrun count %0d, expected 1", overrun_count);
      errors++;
    end

    if (errors == 0) begin
      $display("UNIT PASS tb_back: %0d works, %0d state beats, %0d NCO words", works, beats.size(), words.size());
    end else begin
      $fatal(1, "UNIT FAIL tb_back: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "UNIT FAIL tb_back: watchdog");
  end

endmodule
