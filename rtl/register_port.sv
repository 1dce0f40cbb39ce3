// Register port: host side on host_clk, the crossing, and the register map on clk
module register_port
  import attitude_pkg::*;
(
  input  logic                            clk,
  input  logic                            map_clk,
  input  logic                            rst_n,
  input  logic                            host_clk,
  input  logic                            host_rst_n,
  input  logic                            core_rst_pin_n,
  input  logic                            host_rst_pin_n,
  input  logic                            test_mode,

  input  logic                            reg_req,
  input  logic                            reg_write,
  input  logic [11:0]                     reg_addr,
  input  logic [31:0]                     reg_wdata,
  output logic                            reg_ack,
  output logic [31:0]                     reg_rdata,

  output logic                            bank_write,
  output logic [6:0]                      bank_word,
  output logic [31:0]                     bank_wdata,
  input  logic [31:0]                     bank_rdata,

  output logic                            track_enable,
  output logic                            status_clear_overrun,
  output logic                            page_mark_ready,
  output logic                            state_wr_en,
  output logic [3:0]                      state_wr_index,
  output logic [31:0]                     state_wr_data,
  input  logic                            tracking,
  input  logic                            busy,
  input  logic                            overrun_sticky,
  input  logic [15:0]                     overrun_count,
  input  logic [31:0]                     epoch_count,
  input  logic                            page_pending,
  input  logic                            active_page,
  output logic                            mbist_start,
  input  logic                            mbist_busy,
  input  logic                            mbist_done,
  input  logic                            mbist_fail,
  input  logic [NUM_MACROS-1:0]           mbist_fail_flags,
  input  logic [NUM_MACROS-1:0][7:0]      mbist_fail_addr,
  input  logic [NUM_MACROS-1:0]           mbist_fail_port_b,
  output logic                            win_valid,
  output logic                            win_write,
  output logic [3:0]                      win_macro,
  output logic [7:0]                      win_addr,
  output logic [63:0]                     win_wdata,
  input  logic [63:0]                     win_rdata,
  input  logic                            win_done,
  output logic                            geo_valid,
  output logic                            geo_write,
  output logic [6:0]                      geo_addr,
  output logic [63:0]                     geo_wdata,
  input  logic [63:0]                     geo_rdata,
  input  logic                            geo_done,
  output logic                            window_clock_request,
  output logic                            geometry_clock_request,
  output logic                            state_clock_request,
  output logic                            map_request,
  output logic                            track_start
);

  // Handshake crossing
  logic        req_level;
  logic        req_synced;
  logic        ack_level;
  logic        ack_synced;
  logic        hold_write;
  logic [11:2] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] core_rdata;

  // In functional mode each synchronizer is cleared by the reset of its own domain only. A reset
  // of the other domain then reaches it as a level through both stages, so its output never
  // changes between edges of its own clock. In test mode the other pin clears it as well, and
  // the tester sees no request or acknowledge left over from a reset of the other side.
  logic req_clear_n;
  logic ack_clear_n;

  assign req_clear_n = rst_n && (host_rst_pin_n || !test_mode);
  assign ack_clear_n = host_rst_n && (core_rst_pin_n || !test_mode);

  synchronizer u_req_sync (
    .clk   (clk),
    .rst_n (req_clear_n),
    .d     (req_level),
    .q     (req_synced)
  );

  synchronizer u_ack_sync (
    .clk   (host_clk),
    .rst_n (ack_clear_n),
    .d     (ack_level),
    .q     (ack_synced)
  );

  register_host u_host (
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_level  (req_level),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .ack_synced (ack_synced),
    .core_rdata (core_rdata)
  );

  register_core u_core (
    .clk                    (clk),
    .map_clk                (map_clk),
    .rst_n                  (rst_n),
    .req_synced             (req_synced),
    .hold_write             (hold_write),
    .hold_addr              (hold_addr),
    .hold_wdata             (hold_wdata),
    .ack_level              (ack_level),
    .rdata                  (core_rdata),
    .bank_write             (bank_write),
    .bank_word              (bank_word),
    .bank_wdata             (bank_wdata),
    .bank_rdata             (bank_rdata),
    .track_enable           (track_enable),
    .status_clear_overrun   (status_clear_overrun),
    .page_mark_ready        (page_mark_ready),
    .state_wr_en            (state_wr_en),
    .state_wr_index         (state_wr_index),
    .state_wr_data          (state_wr_data),
    .tracking               (tracking),
    .busy                   (busy),
    .overrun_sticky         (overrun_sticky),
    .overrun_count          (overrun_count),
    .epoch_count            (epoch_count),
    .page_pending           (page_pending),
    .active_page            (active_page),
    .mbist_start            (mbist_start),
    .mbist_busy             (mbist_busy),
    .mbist_done             (mbist_done),
    .mbist_fail             (mbist_fail),
    .mbist_fail_flags       (mbist_fail_flags),
    .mbist_fail_addr        (mbist_fail_addr),
    .mbist_fail_port_b      (mbist_fail_port_b),
    .win_valid              (win_valid),
    .win_write              (win_write),
    .win_macro              (win_macro),
    .win_addr               (win_addr),
    .win_wdata              (win_wdata),
    .win_rdata              (win_rdata),
    .win_done               (win_done),
    .geo_valid              (geo_valid),
    .geo_write              (geo_write),
    .geo_addr               (geo_addr),
    .geo_wdata              (geo_wdata),
    .geo_rdata              (geo_rdata),
    .geo_done               (geo_done),
    .window_clock_request   (window_clock_request),
    .geometry_clock_request (geometry_clock_request),
    .state_clock_request    (state_clock_request),
    .map_request            (map_request),
    .track_start            (track_start)
  );

endmodule
