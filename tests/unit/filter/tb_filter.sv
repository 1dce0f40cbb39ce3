// Filter engine unit bench: loads P and x, runs epochs from a vector file and checks x, P, the update count and the cycle count
module tb_filter;
  import attitude_pkg::*;

  localparam time PERIOD = 7.3ns;
  localparam int WATCHDOG = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  // Engine ports
  logic                  start = 1'b0;
  logic [15:0]           elapsed_epochs = 16'd1;
  logic                  closed_buffer = 1'b0;
  logic                  done;
  logic [8:0]            update_count;
  logic                  config_capture = 1'b0;
  logic [31:0]           epoch_seconds = '0;
  logic [13:0][31:0]     process_noise = '0;
  logic                  resid_rd_en;
  logic                  resid_rd_buffer;
  logic [7:0]            resid_rd_slot;
  logic [63:0]           resid_rd_data;
  logic                  flag_buffer;
  logic [255:0]          flags = '0;
  logic                  row_req;
  logic [7:0]            row_slot;
  logic                  row_valid;
  logic [6:0][31:0]      row_h;
  logic                  state_wr_en = 1'b0;
  logic [3:0]            state_wr_index = '0;
  logic [31:0]           state_wr_data = '0;
  logic [13:0][31:0]     state;
  logic [LANES-1:0]      lane_active;
  logic                  win_valid = 1'b0;
  logic                  win_write = 1'b0;
  logic [3:0]            win_macro = '0;
  logic [7:0]            win_addr = '0;
  logic [63:0]           win_wdata = '0;
  logic [63:0]           win_rdata;
  logic                  win_done;
  logic [LANES-1:0]      bist_fail;
  logic [LANES-1:0][7:0] bist_fail_addr;
  logic [LANES-1:0]      bist_fail_port_b;

  filter_engine u_dut (
    .clk              (clk),
    .lane_clk         ({LANES{clk}}),
    .rst_n            (rst_n),
    .mbist_busy       (1'b0),
    .start            (start),
    .elapsed_epochs   (elapsed_epochs),
    .closed_buffer    (closed_buffer),
    .done             (done),
    .update_count     (update_count),
    .config_capture   (config_capture),
    .epoch_seconds    (epoch_seconds),
    .process_noise    (process_noise),
    .resid_rd_en      (resid_rd_en),
    .resid_rd_buffer  (resid_rd_buffer),
    .resid_rd_slot    (resid_rd_slot),
    .resid_rd_data    (resid_rd_data),
    .flag_buffer      (flag_buffer),
    .flags            (flags),
    .row_req          (row_req),
    .row_slot         (row_slot),
    .row_valid        (row_valid),
    .row_h            (row_h),
    .state_wr_en      (state_wr_en),
    .state_wr_index   (state_wr_index),
    .state_wr_data    (state_wr_data),
    .state            (state),
    .lane_active      (lane_active),
    .win_valid        (win_valid),
    .win_write        (win_write),
    .win_macro        (win_macro),
    .win_addr         (win_addr),
    .win_wdata        (win_wdata),
    .win_rdata        (win_rdata),
    .win_done         (win_done),
    .bist_en          (1'b0),
    .bist_men         (1'b0),
    .bist_wen         (1'b0),
    .bist_ren         (1'b0),
    .bist_addr        (8'd0),
    .bist_wdata_bit   (1'b0),
    .bist_checker     (1'b0),
    .bist_port_b      (1'b0),
    .bist_compare     (1'b0),
    .bist_clear       (1'b0),
    .bist_fail        (bist_fail),
    .bist_fail_addr   (bist_fail_addr),
    .bist_fail_port_b (bist_fail_port_b)
  );

  // Predictor rows after a set delay, residuals two cycles after the read
  logic [6:0][31:0] rows [256];
  logic [63:0]      residuals [256];
  int               row_delay = 2;
  logic [15:0]      row_pipe = '0;
  logic [7:0]       row_slot_pipe [16];
  logic [1:0]       residual_pipe = '0;
  logic [7:0]       residual_slot_pipe [2];

  always_ff @(posedge clk) begin
    row_pipe <= {row_pipe[14:0], row_req};
    row_slot_pipe[0] <= row_slot;
    for (int k = 1; k < 16; k++) begin
      row_slot_pipe[k] <= row_slot_pipe[k - 1];
    end
    residual_pipe <= {residual_pipe[0], resid_rd_en};
    residual_slot_pipe[0] <= resid_rd_slot;
    residual_slot_pipe[1] <= residual_slot_pipe[0];
  end

  assign row_valid = row_pipe[row_delay - 1];
  assign row_h = row_valid ? rows[row_slot_pipe[row_delay - 1]] : 'x;
  assign resid_rd_data = residual_pipe[1] ? residuals[residual_slot_pipe[1]] : 'x;

  // Checks
  int errors = 0;
  int checks = 0;

  task automatic check(string what, logic [63:0] seen, logic [63:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      if (errors <= 20) begin
        $error("%s: seen %h, expected %h", what, seen, expected);
      end
    end
  endtask

  // Register window, one access at a time
  task automatic window(input logic write, input int lane, input int address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int wait_cycles;
    @(posedge clk);
    win_valid <= 1'b1;
    win_write <= write;
    win_macro <= 4'(MACRO_COV0 + lane);
    win_addr <= 8'(address);
    win_wdata <= {32'd0, data};
    @(posedge clk);
    win_valid <= 1'b0;
    wait_cycles = 0;
    do begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 20) begin
        $fatal(1, "window access to lane %0d address %0d not done", lane, address);
      end
    end while (!win_done);
    read_data = win_rdata[31:0];
  endtask

  task automatic write_state(input int index, input logic [31:0] value);
    @(posedge clk);
    state_wr_en <= 1'b1;
    state_wr_index <= 4'(index);
    state_wr_data <= value;
    @(posedge clk);
    state_wr_en <= 1'b0;
  endtask

  // One epoch: cycles from the start pulse to the done pulse, both sampled at the clock
  int cycle = 0;
  int start_cycle;
  int done_cycle;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (start) begin
      start_cycle <= cycle;
    end
    if (done) begin
      done_cycle <= cycle;
    end
  end

  task automatic run_epoch(input int elapsed, output int cycles);
    int waited;
    @(posedge clk);
    config_capture <= 1'b1;
    @(posedge clk);
    config_capture <= 1'b0;
    start <= 1'b1;
    elapsed_epochs <= 16'(elapsed);
    closed_buffer <= !closed_buffer;
    @(posedge clk);
    start <= 1'b0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > WATCHDOG) begin
        $fatal(1, "no done after %0d cycles", waited);
      end
    end while (!done);
    @(negedge clk);
    cycles = done_cycle - start_cycle;
  endtask

  initial begin
    string path;
    string keyword;
    int file;
    int lanes;
    int lane;
    int address;
    int index;
    int count;
    int elapsed;
    int slot;
    int epoch;
    int cycles;
    int expected_cycles;
    int ignored;
    logic [31:0] value;
    logic [31:0] read_data;
    logic [31:0] expected_state [14];

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    epoch = 0;
    forever begin
      if ($fscanf(file, "%s", keyword) != 1) begin
        $fatal(1, "vector file ends without end");
      end
      if (keyword == "end") begin
        break;
      end else if (keyword == "lanes") begin
        ignored = $fscanf(file, "%d", lanes);
        if (lanes != LANES) begin
          $fatal(1, "vectors are for %0d lanes, the RTL has %0d", lanes, LANES);
        end
      end else if (keyword == "config") begin
        ignored = $fscanf(file, "%h", value);
        epoch_seconds = value;
        for (int k = 0; k < 14; k++) begin
          ignored = $fscanf(file, "%h", value);
          process_noise[k] = value;
        end
      end else if (keyword == "cov") begin
        ignored = $fscanf(file, "%d %d %h", lane, address, value);
        window(1'b1, lane, address, value, read_data);
      end else if (keyword == "state") begin
        ignored = $fscanf(file, "%d %h", index, value);
        write_state(index, value);
      end else if (keyword == "epoch") begin
        ignored = $fscanf(file, "%d %d %d", elapsed, row_delay, count);
        flags = '0;
        for (int k = 0; k < count; k++) begin
          ignored = $fscanf(file, "%s %d", keyword, slot);
          for (int h = 0; h < 7; h++) begin
            ignored = $fscanf(file, "%h", value);
            rows[slot][h] = value;
          end
          ignored = $fscanf(file, "%h", value);
          residuals[slot][63:32] = value;
          ignored = $fscanf(file, "%h", value);
          residuals[slot][31:0] = value;
          flags[slot] = 1'b1;
        end
        run_epoch(elapsed, cycles);
        $display("filter: epoch %0d, %0d slots, m %0d, %0d updates, %0d cycles", epoch, count, elapsed, update_count, cycles);
        epoch++;
      end else if (keyword == "expect_count") begin
        ignored = $fscanf(file, "%d", count);
        check($sformatf("epoch %0d update count", epoch - 1), 64'(update_count), 64'(count));
      end else if (keyword == "expect_cycles") begin
        ignored = $fscanf(file, "%d", expected_cycles);
        check($sformatf("epoch %0d cycles", epoch - 1), 64'(cycles), 64'(expected_cycles));
      end else if (keyword == "expect_state") begin
        ignored = $fscanf(file, "%d %h", index, value);
        check($sformatf("epoch %0d x[%0d]", epoch - 1, index), 64'(state[index]), 64'(value));
      end else if (keyword == "expect_cov") begin
        ignored = $fscanf(file, "%d %d %h", lane, address, value);
        window(1'b0, lane, address, '0, read_data);
        check($sformatf("epoch %0d P lane %0d address %0d", epoch - 1, lane, address), 64'(read_data), 64'(value));
      end else begin
        $fatal(1, "unknown record %s", keyword);
      end
    end

    $fclose(file);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d of %0d checks", errors, checks);
    end
    if (checks == 0) begin
      $fatal(1, "FAIL: no checks");
    end
    $display("PASS: %0d checks", checks);
    $finish;
  end

endmodule
