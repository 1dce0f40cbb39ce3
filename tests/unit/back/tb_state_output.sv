// State link: random ready, every beat once and in order
module tb_state_output;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic              start;
  logic              done;
  logic [31:0]       epoch_count;
  logic [31:0]       elapsed_epochs;
  logic [8:0]        update_count;
  logic              active_page;
  logic [13:0][31:0] state;
  logic              state_valid;
  logic [63:0]       state_data;
  logic              state_ready;

  state_output dut (.*);

  int errors = 0;
  int seed;
  int ready_percent;

  // Handshake rule: a shown beat stays until taken
  logic        held_valid = 1'b0;
  logic [63:0] held_data;

  always @(posedge clk) begin
    if (rst_n && held_valid && !(state_valid && state_data == held_data)) begin
      $error("beat withdrawn or changed before it was taken");
      errors++;
    end
    held_valid <= state_valid && !state_ready;
    held_data <= state_data;
  end

  always @(negedge clk) begin
    state_ready <= ($urandom_range(99) < ready_percent);
  end

  // Collect beats at each transfer edge
  logic [63:0] received [$];
  int done_count = 0;
  int back_to_back = 0;
  logic taken_last = 1'b0;

  always @(posedge clk) begin
    if (rst_n && state_valid && state_ready) begin
      received.push_back(state_data);
      if (taken_last) begin
        back_to_back++;
      end
    end
    taken_last <= state_valid && state_ready;
    if (done) begin
      done_count++;
    end
  end

  task automatic run_frame(input int frame);
    logic [63:0] expected [8];
    logic [31:0] status;
    logic [15:0] field;

    epoch_count = 32'h1000_0000 + frame * 3;
    case (frame % 6)
      2: elapsed_epochs = 32'd4;
      4: elapsed_epochs = 32'h0001_01D3;
      5: elapsed_epochs = (frame % 4 == 1) ? 32'd0 : 32'h0000_FFFF;
      default: elapsed_epochs = 32'd1;
    endcase
    update_count = 9'(frame * 37);
    active_page = frame[0];
    for (int i = 0; i < 14; i++) begin
      state[i] = $urandom();
    end
    field = (elapsed_epochs > 32'h0000_FFFF || elapsed_epochs == 32'd0) ? 16'hFFFF : elapsed_epochs[15:0];
    status = {field, 5'd0, active_page, elapsed_epochs != 32'd1, update_count};
    expected[0] = {epoch_count, status};
    for (int b = 1; b < 8; b++) begin
      expected[b] = {state[2 * b - 1], state[2 * b - 2]};
    end

    received.delete();
    done_count = 0;
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    active_page <= !active_page;

    fork
      begin
        wait (done_count == 1);
      end
      begin
        repeat (2000) @(posedge clk);
        $error("frame %0d: no done", frame);
        errors++;
      end
    join_any
    disable fork;
    repeat (20) @(posedge clk);

    if (received.size() != 8 || done_count != 1) begin
      $error("frame %0d: %0d beats, %0d done pulses", frame, received.size(), done_count);
      errors++;
    end
    for (int b = 0; b < 8 && b < received.size(); b++) begin
      if (received[b] !== expected[b]) begin
        $error("frame %0d beat %0d: got %h expected %h", frame, b, received[b], expected[b]);
        errors++;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    start = 1'b0;
    state_ready = 1'b0;
    ready_percent = 100;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Ready held high: beats go back to back
    run_frame(0);
    if (back_to_back < 7) begin
      $error("ready held high gave only %0d back-to-back transfers", back_to_back);
      errors++;
    end

    // Random ready patterns, including ready in alternate cycles only
    for (int frame = 1; frame < 40; frame++) begin
      ready_percent = (frame % 4 == 0) ? 50 : 10 + (frame * 23) % 90;
      run_frame(frame);
    end

    if (errors == 0) begin
      $display("UNIT PASS tb_state_output: 40 frames");
    end else begin
      $fatal(1, "UNIT FAIL tb_state_output: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "UNIT FAIL tb_state_output: watchdog");
  end

endmodule
