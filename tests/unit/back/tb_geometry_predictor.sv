// Predictor against the model: prediction RAM image, rows, page switch with reassigned
// channels, and geometry port accesses that meet rows and predictions
module tb_geometry_predictor;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic              config_capture;
  logic              predict_start;
  logic              page_switch;
  logic              predict_done;
  logic              active_page;
  logic [31:0]       epoch_count;
  logic [31:0]       channel_enable;
  logic [8:0][31:0]  baselines;
  logic [31:0]       epoch_seconds;
  logic [13:0][31:0] state;
  logic              mbist_busy;
  logic [31:0]       predicted_channels;
  logic [31:0]       captured_seconds;
  logic [31:0]       channel_hold_set;
  logic              channel_hold_set_valid;
  logic              row_req;
  logic [7:0]        row_slot;
  logic              row_valid;
  logic [6:0][31:0]  row_h;
  logic              pred_rd_en;
  logic              pred_wr_en = 1'b0;
  logic [7:0]        pred_rd_addr;
  logic [63:0]       pred_rd_data;
  logic [63:0]       pred_wr_data = 64'd0;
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
  logic [63:0]       win_rdata;
  logic              win_done;
  logic              pred_bist_fail;
  logic [7:0]        pred_bist_fail_addr;
  logic              pred_bist_fail_port_b;
  logic              geom_bist_fail;
  logic [7:0]        geom_bist_fail_addr;
  logic              geom_bist_fail_port_b;

  geometry_predictor dut (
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

  // Vectors
  string        vectors;
  int           runs;
  int           row_total;
  int           first_rows;
  int           rows_per_run;
  logic [63:0]  geometry [256];
  logic [63:0]  pred_init [128];
  logic [31:0]  control [256];
  logic [71:0]  writes [1024];
  logic [63:0]  expected_pred [1024];
  logic [31:0]  expected_hold [8];
  logic [231:0] expected_rows [256];

  int errors = 0;
  int hold_pulses;
  logic [31:0] hold_seen;
  int longest_row = 0;

  always @(posedge clk) begin
    if (rst_n && channel_hold_set_valid) begin
      hold_pulses++;
      hold_seen = channel_hold_set;
    end
  end

  task automatic window(input logic write, input logic [3:0] macro, input logic [7:0] address, input logic [63:0] data, output logic [63:0] read_data);
    @(posedge clk);
    win_valid <= 1'b1;
    win_write <= write;
    win_macro <= macro;
    win_addr <= address;
    win_wdata <= data;
    @(posedge clk);
    win_valid <= 1'b0;
    while (!win_done) begin
      @(posedge clk);
    end
    read_data = win_rdata;
  endtask

  task automatic geometry_port(input logic write, input logic [6:0] address, input logic [63:0] data, output logic [63:0] read_data);
    int wait_cycles;
    @(posedge clk);
    geo_valid <= 1'b1;
    geo_write <= write;
    geo_addr <= address;
    geo_wdata <= data;
    @(posedge clk);
    geo_valid <= 1'b0;
    wait_cycles = 0;
    while (!geo_done) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 200) begin
        $error("geometry port access never completed");
        errors++;
        break;
      end
    end
    read_data = geo_rdata;
  endtask

  task automatic check_row(input int index);
    logic [7:0] slot;
    int latency;
    slot = expected_rows[index][231:224];
    @(posedge clk);
    row_req <= 1'b1;
    row_slot <= slot;
    @(posedge clk);
    row_req <= 1'b0;
    latency = 1;
    while (!row_valid) begin
      @(posedge clk);
      latency++;
      if (latency > 40) begin
        break;
      end
    end
    if (latency > longest_row) begin
      longest_row = latency;
    end
    if (!row_valid || latency > 16) begin
      $error("row %0d (slot %h): no row within 16 cycles (%0d)", index, slot, latency);
      errors++;
    end else if (row_h !== expected_rows[index][223:0]) begin
      $error("row %0d (slot %h): got %h expected %h", index, slot, row_h, expected_rows[index][223:0]);
      errors++;
    end
  endtask

  initial begin
    int write_index;
    int row_index;
    logic [63:0] read_data;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "UNIT FAIL tb_geometry_predictor: no +vectors");
    end
    begin
      int handle;
      handle = $fopen({vectors, "/predictor_meta.txt"}, "r");
      if (handle == 0) begin
        $fatal(1, "UNIT FAIL tb_geometry_predictor: no vectors in %s", vectors);
      end
      void'($fscanf(handle, "%d %d %d %d", runs, row_total, first_rows, rows_per_run));
      $fclose(handle);
    end
    $readmemh({vectors, "/predictor_geometry.hex"}, geometry);
    $readmemh({vectors, "/predictor_pred_init.hex"}, pred_init);
    $readmemh({vectors, "/predictor_control.hex"}, control);
    $readmemh({vectors, "/predictor_writes.hex"}, writes);
    $readmemh({vectors, "/predictor_pred.hex"}, expected_pred);
    $readmemh({vectors, "/predictor_hold.hex"}, expected_hold);
    $readmemh({vectors, "/predictor_rows.hex"}, expected_rows);

    config_capture = 1'b0;
    predict_start = 1'b0;
    page_switch = 1'b0;
    active_page = 1'b0;
    epoch_count = 32'd0;
    channel_enable = 32'd0;
    baselines = '0;
    epoch_seconds = 32'd0;
    state = '0;
    mbist_busy = 1'b0;
    row_req = 1'b0;
    row_slot = 8'd0;
    pred_rd_en = 1'b0;
    pred_rd_addr = 8'd0;
    nco_mul_valid = 1'b0;
    nco_mul_rate = 32'd0;
    nco_mul_count = 32'd0;
    geo_valid = 1'b0;
    geo_write = 1'b0;
    geo_addr = 7'd0;
    geo_wdata = 64'd0;
    win_valid = 1'b0;
    win_write = 1'b0;
    win_macro = 4'd0;
    win_addr = 8'd0;
    win_wdata = 64'd0;
    hold_pulses = 0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Tracking stopped: load both pages and a known prediction image through the window
    for (int address = 0; address < 256; address++) begin
      window(1'b1, 4'(attitude_pkg::MACRO_GEOM), 8'(address), geometry[address], read_data);
    end
    for (int address = 0; address < 128; address++) begin
      window(1'b1, 4'(attitude_pkg::MACRO_PRED), 8'(address), pred_init[address], read_data);
    end

    // Rows before the first prediction use zero baselines
    row_index = 0;
    for (int i = 0; i < first_rows; i++) begin
      check_row(row_index);
      row_index++;
    end

    write_index = 0;
    for (int run = 0; run < runs; run++) begin
      int base;
      int write_count;
      int cycles;
      base = 28 * run;
      write_count = control[base + 4];

      // Work start: the configuration is captured, later register writes must not matter
      epoch_count = control[base];
      channel_enable = control[base + 1];
      epoch_seconds = control[base + 2];
      for (int i = 0; i < 9; i++) begin
        baselines[i] = control[base + 19 + i];
      end
      @(posedge clk);
      config_capture <= 1'b1;
      @(posedge clk);
      config_capture <= 1'b0;
      epoch_seconds <= $urandom();
      channel_enable <= $urandom();
      baselines <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};

      // Filter time: rows of the previous prediction meet geometry port writes
      fork
        begin
          for (int i = 0; i < write_count; i++) begin
            logic [71:0] entry;
            logic [63:0] ignored;
            entry = writes[write_index + i];
            geometry_port(1'b1, entry[70:64], entry[63:0], ignored);
            geometry[{!active_page, entry[70:64]}] = entry[63:0];
          end
        end
        begin
          if (run > 0) begin
            for (int i = 0; i < rows_per_run; i++) begin
              check_row(first_rows + rows_per_run * (run - 1) + i);
            end
          end
        end
      join
      write_index += write_count;

      // Page switch as the sequencer does it, then the prediction
      for (int i = 0; i < 14; i++) begin
        state[i] = control[base + 5 + i];
      end
      hold_pulses = 0;
      if (control[base + 3] != 0) begin
        @(posedge clk);
        active_page <= !active_page;
      end
      @(posedge clk);
      predict_start <= 1'b1;
      page_switch <= control[base + 3] != 0;
      @(posedge clk);
      predict_start <= 1'b0;
      page_switch <= 1'b0;

      // The filter's time update takes this copy of the epoch time
      if (captured_seconds !== control[base + 2]) begin
        $error("run %0d: captured epoch time %h, expected %h", run, captured_seconds, control[base + 2]);
        errors++;
      end

      // A geometry read of the inactive page while the predictor runs
      fork
        begin
          for (int i = 0; i < 4; i++) begin
            logic [6:0] address;
            address = 7'($urandom_range(127));
            repeat ($urandom_range(200)) @(posedge clk);
            geometry_port(1'b0, address, 64'd0, read_data);
            if (read_data !== geometry[{!active_page, address}]) begin
              $error("run %0d: geometry read of word %0d got %h expected %h", run, address, read_data, geometry[{!active_page, address}]);
              errors++;
            end
          end
        end
        begin
          cycles = 0;
          while (!predict_done) begin
            @(posedge clk);
            cycles++;
            if (cycles > 20000) begin
              $error("run %0d: no predict_done", run);
              errors++;
              break;
            end
          end
          $display("run %0d: prediction took %0d cycles", run, cycles);
        end
      join

      if (predicted_channels !== control[base + 1]) begin
        $error("run %0d: predicted channels %h expected %h", run, predicted_channels, control[base + 1]);
        errors++;
      end
      if (control[base + 3] != 0 && (hold_pulses != 1 || hold_seen !== expected_hold[run])) begin
        $error("run %0d: %0d hold pulses, mask %h expected %h", run, hold_pulses, hold_seen, expected_hold[run]);
        errors++;
      end
      if (control[base + 3] == 0 && hold_pulses != 0) begin
        $error("run %0d: hold pulse without a page switch", run);
        errors++;
      end

      for (int address = 0; address < 128; address++) begin
        window(1'b0, 4'(attitude_pkg::MACRO_PRED), 8'(address), 64'd0, read_data);
        if (read_data !== expected_pred[128 * run + address]) begin
          $error("run %0d prediction word %0d: got %h expected %h", run, address, read_data, expected_pred[128 * run + address]);
          errors++;
        end
      end
    end

    // Rows of the last prediction
    for (int i = 0; i < rows_per_run; i++) begin
      check_row(first_rows + rows_per_run * (runs - 1) + i);
    end

    if (errors == 0) begin
      $display("UNIT PASS tb_geometry_predictor: %0d runs, %0d rows, longest row %0d cycles", runs, row_total, longest_row);
    end else begin
      $fatal(1, "UNIT FAIL tb_geometry_predictor: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "UNIT FAIL tb_geometry_predictor: watchdog");
  end

endmodule
