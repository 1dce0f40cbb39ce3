// Core side of the register port: commits a synchronized request, performs it on the register map,
// the RAM window or the geometry port, and returns the acknowledge level. The request fields are
// copied once at commit and drive the path to the register banks in the units, whose read words
// come back to the read data register, which loads before the acknowledge rises. Window
// and geometry accesses first hold the owners' clock request for a few cycles so that their gates
// are open. The register map, the banks and read data sit on their own gated clock, which runs
// from the synchronized request to the end of the access.
module register_core
  import attitude_pkg::*;
(
  input  logic                        clk,
  input  logic                        map_clk,
  input  logic                        rst_n,

  input  logic                        req_synced,
  input  logic                        hold_write,
  input  logic [11:2]                 hold_addr,
  input  logic [31:0]                 hold_wdata,
  output logic                        ack_level,
  output logic [31:0]                 rdata,

  output logic                        bank_write,
  output logic [6:0]                  bank_word,
  output logic [31:0]                 bank_wdata,
  input  logic [31:0]                 bank_rdata,

  output logic                        track_enable,
  output logic                        status_clear_overrun,
  output logic                        page_mark_ready,
  output logic                        state_wr_en,
  output logic [3:0]                  state_wr_index,
  output logic [31:0]                 state_wr_data,

  input  logic                        tracking,
  input  logic                        busy,
  input  logic                        overrun_sticky,
  input  logic [15:0]                 overrun_count,
  input  logic [31:0]                 epoch_count,
  input  logic                        page_pending,
  input  logic                        active_page,

  output logic                        mbist_start,
  input  logic                        mbist_busy,
  input  logic                        mbist_done,
  input  logic                        mbist_fail,
  input  logic [NUM_MACROS-1:0]       mbist_fail_flags,
  input  logic [NUM_MACROS-1:0][7:0]  mbist_fail_addr,
  input  logic [NUM_MACROS-1:0]       mbist_fail_port_b,

  output logic                        win_valid,
  output logic                        win_write,
  output logic [3:0]                  win_macro,
  output logic [7:0]                  win_addr,
  output logic [63:0]                 win_wdata,
  input  logic [63:0]                 win_rdata,
  input  logic                        win_done,

  output logic                        geo_valid,
  output logic                        geo_write,
  output logic [6:0]                  geo_addr,
  output logic [63:0]                 geo_wdata,
  input  logic [63:0]                 geo_rdata,
  input  logic                        geo_done,

  output logic                        window_clock_request,
  output logic                        geometry_clock_request,
  output logic                        state_clock_request,
  output logic                        map_request,
  output logic                        track_start
);

  // Word indices of the register map
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_STATUS_CLEAR = 10'h003;
  localparam logic [9:0] WORD_OVERRUN_COUNT = 10'h004;
  localparam logic [9:0] WORD_EPOCH_COUNT = 10'h005;
  localparam logic [9:0] WORD_PAGE_CONTROL = 10'h006;
  localparam logic [9:0] WORD_STATE = 10'h028;
  localparam logic [9:0] WORD_MBIST_CONTROL = 10'h060;
  localparam logic [9:0] WORD_MBIST_STATUS = 10'h061;
  localparam logic [9:0] WORD_MBIST_FAIL = 10'h062;
  localparam logic [9:0] WORD_WINDOW_SELECT = 10'h070;
  localparam logic [9:0] WORD_WINDOW_DATA_LO = 10'h071;
  localparam logic [9:0] WORD_WINDOW_DATA_HI = 10'h072;
  localparam logic [9:0] WORD_WINDOW_COMMAND = 10'h073;

  // Cycles of clock request before a window or geometry command, so that the owner's gate is open
  localparam int CLOCK_LEAD = 4;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    LEAD,
    WAIT_DONE,
    DONE
  } step_t;

  step_t       step;
  logic        cmd_write;
  logic [11:2] cmd_word;
  logic [31:0] cmd_wdata;
  logic        access_write;
  logic [2:0]  lead_count;
  logic        window_error;

  logic [3:0]  window_macro;
  logic [7:0]  window_addr;
  logic [31:0] window_data_lo;
  logic [31:0] window_data_hi;
  logic [31:0] geo_stage;

  // Request fields, copied once at commit and never reset
  always_ff @(posedge clk) begin
    if (step == IDLE && req_synced) begin
      cmd_write <= hold_write;
      cmd_word <= hold_addr;
      cmd_wdata <= hold_wdata;
    end
  end

  // Decode
  logic in_geometry;
  logic tracking_active;
  logic mbist_running;
  logic is_window_command;
  logic window_refused;
  logic geometry_refused;
  logic geometry_stage_only;
  logic word_in_banks;
  logic word_in_state;
  logic [9:0] state_index;

  assign in_geometry = cmd_word[11:10] == 2'b10;
  assign tracking_active = track_enable || tracking || busy;
  assign is_window_command = cmd_write && cmd_word == WORD_WINDOW_COMMAND && (cmd_wdata == 32'd1 || cmd_wdata == 32'd2);
  assign mbist_running = mbist_busy || mbist_start;
  assign window_refused = tracking_active || mbist_running || window_macro >= 4'(NUM_MACROS);
  assign geometry_refused = mbist_running || (cmd_write && page_pending);
  assign geometry_stage_only = cmd_write && !cmd_word[2];

  assign word_in_banks = cmd_word[11:9] == 3'd0;
  assign state_index = cmd_word - WORD_STATE;
  assign word_in_state = cmd_word >= WORD_STATE && state_index < 10'd14;

  // Read data: every word ORs its value in when it is addressed, which maps to one flat AND-OR
  // level instead of a priority chain of group multiplexers
  logic [31:0] read_word;
  logic        geometry_read_done;

  always_comb begin
    read_word = 32'd0;
    if (word_in_banks) read_word |= bank_rdata;

    // The collars hold the address and port of their last compare until a failure freezes them
    for (int m = 0; m < NUM_MACROS; m++) begin
      if (cmd_word == WORD_MBIST_FAIL + 10'(m) && mbist_fail_flags[m]) read_word |= {22'd0, mbist_fail_port_b[m], 1'b1, mbist_fail_addr[m]};
    end

    if (cmd_word == WORD_ID) read_word |= ID_VALUE;
    if (cmd_word == WORD_CONTROL) read_word |= {31'd0, track_enable};
    if (cmd_word == WORD_STATUS) read_word |= {23'd0, active_page, page_pending, mbist_fail, mbist_done, mbist_busy, window_error, overrun_sticky, busy, tracking};
    if (cmd_word == WORD_OVERRUN_COUNT) read_word |= {16'd0, overrun_count};
    if (cmd_word == WORD_EPOCH_COUNT) read_word |= epoch_count;
    if (cmd_word == WORD_PAGE_CONTROL) read_word |= {30'd0, active_page, page_pending};
    if (cmd_word == WORD_MBIST_STATUS) read_word |= (32'(mbist_fail_flags) << 16) | {29'd0, mbist_fail, mbist_done, mbist_busy};
    if (cmd_word == WORD_WINDOW_SELECT) read_word |= {16'd0, window_addr, 4'd0, window_macro};
    if (cmd_word == WORD_WINDOW_DATA_LO) read_word |= window_data_lo;
    if (cmd_word == WORD_WINDOW_DATA_HI) read_word |= window_data_hi;
    if (geometry_read_done) read_word |= cmd_word[2] ? geo_rdata[63:32] : geo_rdata[31:0];
  end

  // Access sequence
  logic register_write;
  assign register_write = step == EXECUTE && cmd_write && !in_geometry;

  // The filter's state registers may sit behind a closed gate, so a state write also leads with a clock request
  logic state_write;
  assign state_write = cmd_write && word_in_state && !tracking_active;

  // Kind of the access in LEAD and WAIT_DONE, from the command registers: only a geometry
  // access, a window command or a state write gets there
  logic cmd_geometry;
  logic cmd_state;
  assign cmd_geometry = in_geometry;
  assign cmd_state = cmd_write && word_in_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE;
      access_write <= 1'b0;
      lead_count <= 3'd0;
      ack_level <= 1'b0;
      win_valid <= 1'b0;
      geo_valid <= 1'b0;
      state_wr_en <= 1'b0;
      window_clock_request <= 1'b0;
      geometry_clock_request <= 1'b0;
      state_clock_request <= 1'b0;
    end else begin
      win_valid <= 1'b0;
      geo_valid <= 1'b0;
      state_wr_en <= 1'b0;
      case (step)
        IDLE: begin
          if (req_synced) begin
            step <= EXECUTE;
          end
        end
        EXECUTE: begin
          access_write <= in_geometry ? cmd_write : cmd_wdata == 32'd1;
          lead_count <= 3'(CLOCK_LEAD);
          if (in_geometry && !geometry_refused && !geometry_stage_only) begin
            step <= LEAD;
            geometry_clock_request <= 1'b1;
          end else if (is_window_command && !window_refused) begin
            step <= LEAD;
            window_clock_request <= 1'b1;
          end else if (state_write) begin
            step <= LEAD;
            state_clock_request <= 1'b1;
          end else begin
            step <= DONE;
            ack_level <= 1'b1;
          end
        end
        LEAD: begin
          lead_count <= lead_count - 3'd1;
          if (lead_count == 3'd1 && cmd_state) begin
            step <= DONE;
            ack_level <= 1'b1;
            state_wr_en <= 1'b1;
          end else if (lead_count == 3'd1) begin
            step <= WAIT_DONE;
            win_valid <= !cmd_geometry;
            geo_valid <= cmd_geometry;
          end
        end
        WAIT_DONE: begin
          if ((cmd_geometry && geo_done) || (!cmd_geometry && win_done)) begin
            step <= DONE;
            ack_level <= 1'b1;
          end
        end
        DONE: begin
          window_clock_request <= 1'b0;
          geometry_clock_request <= 1'b0;
          state_clock_request <= 1'b0;
          if (!req_synced) begin
            step <= IDLE;
            ack_level <= 1'b0;
          end
        end
        default: step <= IDLE;
      endcase

      // The request falls before the acknowledge rises only in a host reset. The host side then
      // waits for the acknowledge to be low, so hold it high until the committed access ends.
      if (!req_synced && step != IDLE && step != DONE) begin
        ack_level <= 1'b1;
      end
    end
  end

  // Map clock request. The map and the banks load only in EXECUTE and WAIT_DONE, and a request
  // in IDLE with the synchronized request high already opens the gate for the edge that ends
  // EXECUTE.
  assign map_request = req_synced || step != IDLE;

  // A write that starts tracking, a cycle before track_enable rises
  assign track_start = register_write && cmd_word == WORD_CONTROL && cmd_wdata[0];

  // Read data holding register, loaded before the acknowledge rises and never reset. No map
  // word matches a geometry address, so read_word is zero for one in EXECUTE.
  assign geometry_read_done = step == WAIT_DONE && cmd_geometry && geo_done && !access_write;

  always_ff @(posedge map_clk) begin
    if (step == EXECUTE || geometry_read_done) begin
      rdata <= read_word;
    end
  end

  // Tracking enable
  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_enable <= 1'b0;
    end else if (register_write && cmd_word == WORD_CONTROL && !(cmd_wdata[0] && mbist_running)) begin
      track_enable <= cmd_wdata[0];
    end
  end

  // Path to the register banks, straight from the command registers
  assign bank_write = register_write && word_in_banks;
  assign bank_word = cmd_word[8:2];
  assign bank_wdata = cmd_wdata;

  // Window select and data
  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_macro <= 4'd0;
      window_addr <= 8'd0;
      window_data_lo <= 32'd0;
      window_data_hi <= 32'd0;
    end else if (register_write && cmd_word == WORD_WINDOW_SELECT) begin
      window_macro <= cmd_wdata[3:0];
      window_addr <= cmd_wdata[15:8];
    end else if (register_write && cmd_word == WORD_WINDOW_DATA_LO) begin
      window_data_lo <= cmd_wdata;
    end else if (register_write && cmd_word == WORD_WINDOW_DATA_HI) begin
      window_data_hi <= cmd_wdata;
    end else if (step == WAIT_DONE && !cmd_geometry && win_done && !access_write) begin
      window_data_lo <= win_rdata[31:0];
      window_data_hi <= win_rdata[63:32];
    end
  end

  // Geometry staging of the lower half
  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      geo_stage <= 32'd0;
    end else if (step == EXECUTE && in_geometry && geometry_stage_only && !geometry_refused) begin
      geo_stage <= cmd_wdata;
    end
  end

  // Window error, sticky until cleared
  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_error <= 1'b0;
    end else if (step == EXECUTE && in_geometry && geometry_refused) begin
      window_error <= 1'b1;
    end else if (step == EXECUTE && is_window_command && window_refused) begin
      window_error <= 1'b1;
    end else if (register_write && cmd_word == WORD_STATUS_CLEAR && cmd_wdata[3]) begin
      window_error <= 1'b0;
    end
  end

  // Command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_clear_overrun <= 1'b0;
      page_mark_ready <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      status_clear_overrun <= register_write && cmd_word == WORD_STATUS_CLEAR && cmd_wdata[2];
      page_mark_ready <= register_write && cmd_word == WORD_PAGE_CONTROL && cmd_wdata[0];
      // Start is held until MBIST reports busy, because its clock gate opens only on request
      if (register_write && cmd_word == WORD_MBIST_CONTROL && cmd_wdata[0] && !tracking_active && !mbist_running) begin
        mbist_start <= 1'b1;
      end else if (mbist_busy) begin
        mbist_start <= 1'b0;
      end
    end
  end

  // The command registers hold a state write until its pulse
  assign state_wr_index = state_index[3:0];
  assign state_wr_data = cmd_wdata;

  // Window and geometry command fields
  assign win_write = access_write;
  assign win_macro = window_macro;
  assign win_addr = window_addr;
  assign win_wdata = {window_data_hi, window_data_lo};
  assign geo_write = access_write;
  assign geo_addr = cmd_word[9:3];
  assign geo_wdata = {cmd_wdata, geo_stage};

endmodule
