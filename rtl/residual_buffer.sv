// Ping-pong residual buffers: two 256x64 RAMs and a written flag per slot.
// The filter reads the closed buffer and the discriminator writes the buffer
// of each result's tag. Both come straight from the requesters' registers to
// the RAM pins, so a read returns registered data two cycles after the
// request. A filter read wins over a write to the same RAM, which then waits.
module residual_buffer
  import attitude_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 track_enable,
  input  logic                 mbist_busy,
  input  logic                 open_buffer,
  input  logic                 buffer_swap,
  input  logic [31:0]          channel_held,
  input  logic [31:0]          power_ref,
  input  logic [31:0]          var_code,
  input  logic [31:0]          var_carrier,
  input  logic [31:0]          power_min,
  output logic [1:0][31:0]     buffer_power_ref,
  output logic [1:0][31:0]     buffer_var_code,
  output logic [1:0][31:0]     buffer_var_carrier,
  output logic [1:0][31:0]     buffer_power_min,

  input  logic                 write_valid,
  input  logic                 write_buffer,
  input  logic [7:0]           write_slot,
  input  logic [63:0]          write_data,
  input  logic                 write_keep,
  output logic                 write_ready,

  input  logic                 resid_rd_en,
  input  logic                 resid_rd_buffer,
  input  logic [7:0]           resid_rd_slot,
  output logic [63:0]          resid_rd_data,

  input  logic                 flag_buffer,
  output logic [255:0]         flags,

  input  logic                 win_valid,
  input  logic                 win_write,
  input  logic [3:0]           win_macro,
  input  logic [7:0]           win_addr,
  input  logic [63:0]          win_wdata,
  output logic [63:0]          win_rdata,
  output logic                 win_done,

  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_wdata_bit,
  input  logic                 bist_checker,
  input  logic                 bist_port_b,
  input  logic                 bist_compare,
  input  logic                 bist_clear,
  output logic [1:0]           bist_fail,
  output logic [1:0][7:0]      bist_fail_addr,
  output logic [1:0]           bist_fail_port_b
);

  // Port selection
  logic [1:0] window_select;
  logic [1:0] read_select;
  logic [1:0] write_select;

  assign window_select[0] = win_valid && win_macro == 4'(MACRO_RESID0);
  assign window_select[1] = win_valid && win_macro == 4'(MACRO_RESID1);

  assign write_ready = !mbist_busy
                    && !(resid_rd_en && resid_rd_buffer == write_buffer)
                    && !window_select[write_buffer];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_select[b] = resid_rd_en && resid_rd_buffer == 1'(b) && !mbist_busy;
      write_select[b] = write_valid && write_ready && write_buffer == 1'(b);
    end
  end

  // Read data registers, one at each RAM
  logic [1:0][63:0] ram_dout;
  logic [1:0][63:0] data_q;
  logic [1:0]       read_d1;
  logic             read_buffer_d1;
  logic             read_buffer_d2;
  logic [1:0]       window_read_d1;
  logic [1:0]       window_d1;
  logic [1:0]       window_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1 <= '0;
      read_buffer_d1 <= 1'b0;
      read_buffer_d2 <= 1'b0;
      window_read_d1 <= '0;
      window_d1 <= '0;
      window_d2 <= '0;
    end else begin
      read_d1 <= read_select;
      read_buffer_d1 <= resid_rd_buffer;
      read_buffer_d2 <= read_buffer_d1;
      window_read_d1 <= window_select & {2{!win_write}};
      window_d1 <= window_select;
      window_d2 <= window_d1;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (read_d1[b] || window_read_d1[b]) begin
        data_q[b] <= ram_dout[b];
      end
    end
  end

  assign resid_rd_data = data_q[read_buffer_d2];
  assign win_rdata = data_q[window_d2[1]];
  assign win_done = |window_d2;

  // Written flags
  // One flag covers the code and carrier slots of a sum, because the two words
  // are always written together and cleared together. It is set by the
  // carrier word, the second of the two, so a result dropped between its
  // words leaves the flag as it was. The carrier word loads the flag with its
  // keep bit (prompt power at or above the buffer's floor): a kept sum sets
  // it, and a sum below the floor clears it, which withdraws an earlier
  // measurement of the slot during an overrun. Clearing wins over a write in
  // the same cycle: a stop, the swap that opens a buffer, and a held channel
  // in the open buffer.
  // Each buffer's flags load as one bank, only in a cycle that sets or clears one of them, so
  // that synthesis gates them.
  logic [1:0][127:0] flag_q;
  logic [127:0]      held_pairs;
  logic [1:0][127:0] flag_clear;
  logic [1:0][127:0] flag_set;
  logic [1:0][127:0] flag_drop;
  logic [1:0][127:0] flag_next;
  logic [1:0]        flag_write;

  always_comb begin
    for (int p = 0; p < 128; p++) begin
      held_pairs[p] = channel_held[p[4:0]];
    end
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 128; p++) begin
        flag_clear[b][p] = !track_enable || (buffer_swap && open_buffer == 1'(b))
                        || (open_buffer == 1'(b) && held_pairs[p]);
        flag_set[b][p] = write_select[b] && write_slot == {7'(p), 1'b1} && write_keep && !flag_clear[b][p];
        flag_drop[b][p] = write_select[b] && write_slot == {7'(p), 1'b1} && !write_keep;
      end
      flag_next[b] = flag_set[b] | (flag_q[b] & ~flag_clear[b] & ~flag_drop[b]);
      flag_write[b] = |(flag_q[b] & (flag_clear[b] | flag_drop[b])) || |flag_set[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (flag_write[b]) begin
          flag_q[b] <= flag_next[b];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 256; s++) begin
      flags[s] = flag_q[flag_buffer][s / 2];
    end
  end

  // Configuration of each buffer
  // A result uses the values taken when its buffer was opened, which is the
  // start of the work before the dump that closed its sum was accepted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_power_ref <= {2{POWER_REF_RESET}};
      buffer_var_code <= {2{VAR_CODE_RESET}};
      buffer_var_carrier <= {2{VAR_CARRIER_RESET}};
      buffer_power_min <= {2{POWER_MIN_RESET}};
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (!track_enable || (buffer_swap && open_buffer == 1'(b))) begin
          buffer_power_ref[b] <= power_ref;
          buffer_var_code[b] <= var_code;
          buffer_var_carrier[b] <= var_carrier;
          buffer_power_min[b] <= power_min;
        end
      end
    end
  end

  // RAMs
  for (genvar b = 0; b < 2; b++) begin : g_ram
    sram_1p_256x64 u_resid_ram (
      .clk            (clk),
      .rst_n          (rst_n),
      .men            (read_select[b] || write_select[b]),
      .wen            (write_select[b] && !read_select[b]),
      .ren            (read_select[b]),
      .addr           (read_select[b] ? resid_rd_slot : write_slot),
      .din            (write_data),
      .bm             ('1),
      .dout           (ram_dout[b]),
      .win_sel        (window_select[b]),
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
      .fail           (bist_fail[b]),
      .fail_addr      (bist_fail_addr[b]),
      .fail_port_b    (bist_fail_port_b[b])
    );
  end

endmodule
