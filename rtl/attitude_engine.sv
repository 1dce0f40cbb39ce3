// Attitude engine top: resets, root clock gates, the register port, MBIST and the tracking units
module attitude_engine
  import attitude_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         host_clk,
  input  logic         host_rst_n,

  input  logic         dump_valid,
  input  logic [103:0] dump_data,
  output logic         dump_ready,

  output logic         nco_valid,
  output logic [71:0]  nco_data,
  input  logic         nco_ready,

  input  logic         epoch_strobe,

  output logic         state_valid,
  output logic [63:0]  state_data,
  input  logic         state_ready,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched in the layout
  assign scan_out = 16'd0;

  // Resets
  logic core_rst_n;
  logic host_reset_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_host_reset (
    .clk       (host_clk),
    .rst_pin_n (host_rst_n),
    .test_mode (test_mode),
    .rst_n     (host_reset_n)
  );

  // Configuration and status
  logic                       track_enable;
  logic                       bank_write;
  logic [6:0]                 bank_word;
  logic [31:0]                bank_wdata;
  logic [31:0]                bank_rdata;
  logic [31:0]                pred_bank_rdata;
  logic [31:0]                filter_bank_rdata;
  logic [31:0]                input_bank_rdata;
  logic [31:0]                resid_bank_rdata;
  logic [31:0]                epoch_seconds;
  logic [31:0]                power_ref;
  logic [31:0]                var_code;
  logic [31:0]                var_carrier;
  logic [31:0]                power_min;
  logic [8:0][31:0]           baselines;
  logic [13:0][31:0]          process_noise;
  logic [31:0]                channel_enable;
  logic [31:0][4:0]           channel_length;
  logic                       status_clear_overrun;
  logic                       page_mark_ready;
  logic                       state_wr_en;
  logic [3:0]                 state_wr_index;
  logic [31:0]                state_wr_data;
  logic [13:0][31:0]          state;
  logic                       tracking;
  logic                       busy;
  logic                       overrun_sticky;
  logic [15:0]                overrun_count;
  logic [31:0]                epoch_count;
  logic [31:0]                header_epoch_count;
  logic                       page_pending;
  logic                       active_page;

  // MBIST broadcast and results by macro number
  logic                       mbist_start;
  logic                       mbist_busy;
  logic                       mbist_done;
  logic                       mbist_fail;
  logic [NUM_MACROS-1:0]      bist_fail;
  logic [NUM_MACROS-1:0][7:0] bist_fail_addr;
  logic [NUM_MACROS-1:0]      bist_fail_port_b;
  logic                       bist_en;
  logic                       bist_men;
  logic                       bist_wen;
  logic                       bist_ren;
  logic [7:0]                 bist_addr;
  logic                       bist_wdata_bit;
  logic                       bist_checker;
  logic                       bist_port_b;
  logic                       bist_compare;
  logic                       bist_clear;

  // RAM window, answered by the owner of the selected macro
  logic                       win_valid;
  logic                       win_write;
  logic [3:0]                 win_macro;
  logic [7:0]                 win_addr;
  logic [63:0]                win_wdata;
  logic [63:0]                win_rdata;
  logic                       win_done;
  logic [3:0][63:0]           acc_win_rdata;
  logic [3:0]                 acc_win_done;
  logic [63:0]                filter_win_rdata;
  logic                       filter_win_done;
  logic [63:0]                pred_win_rdata;
  logic                       pred_win_done;
  logic [63:0]                nco_win_rdata;
  logic                       nco_win_done;
  logic [63:0]                resid_win_rdata;
  logic                       resid_win_done;
  logic                       geo_valid;
  logic                       geo_write;
  logic [6:0]                 geo_addr;
  logic [63:0]                geo_wdata;
  logic [63:0]                geo_rdata;
  logic                       geo_done;
  logic                       window_clock_request;
  logic                       geometry_clock_request;
  logic                       state_clock_request;
  logic                       map_request;
  logic                       track_start;

  // Unit clocks
  logic [3:0]       acc_clk;
  logic             disc_clk;
  logic             resid_clk;
  logic             pred_clk;
  logic [LANES-1:0] lane_clk;
  logic             vector_clk;
  logic             nco_clk;
  logic             state_clk;
  logic             mbist_clk;
  logic             input_clk;
  logic             map_clk;

  // Epoch schedule
  logic        buffer_swap;
  logic        open_buffer;
  logic        closed_pending;
  logic        config_capture;
  logic        filter_start;
  logic [31:0] elapsed_epochs;
  logic        closed_buffer;
  logic        filter_done;
  logic [8:0]  update_count;
  logic        state_start;
  logic        state_done;
  logic        predict_start;
  logic        page_switch;
  logic        predict_done;
  logic        nco_start;
  logic        nco_done;
  logic        seq_resid_request;
  logic        seq_filter_request;
  logic        seq_pred_request;
  logic        seq_nco_request;
  logic        seq_state_request;

  // Register port
  register_port u_register_port (
    .clk                    (clk),
    .map_clk                (map_clk),
    .rst_n                  (core_rst_n),
    .host_clk               (host_clk),
    .host_rst_n             (host_reset_n),
    .core_rst_pin_n         (rst_n),
    .host_rst_pin_n         (host_rst_n),
    .test_mode              (test_mode),
    .reg_req                (reg_req),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_ack                (reg_ack),
    .reg_rdata              (reg_rdata),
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
    .epoch_count            (header_epoch_count),
    .page_pending           (page_pending),
    .active_page            (active_page),
    .mbist_start            (mbist_start),
    .mbist_busy             (mbist_busy),
    .mbist_done             (mbist_done),
    .mbist_fail             (mbist_fail),
    .mbist_fail_flags       (bist_fail),
    .mbist_fail_addr        (bist_fail_addr),
    .mbist_fail_port_b      (bist_fail_port_b),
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

  // Register banks, each placed with the unit that it configures and clocked with the map
  predictor_bank u_predictor_bank (
    .clk            (map_clk),
    .rst_n          (core_rst_n),
    .bank_write     (bank_write),
    .bank_word      (bank_word),
    .bank_wdata     (bank_wdata),
    .bank_rdata     (pred_bank_rdata),
    .epoch_seconds  (epoch_seconds),
    .baselines      (baselines)
  );

  filter_bank u_filter_bank (
    .clk           (map_clk),
    .rst_n         (core_rst_n),
    .bank_write    (bank_write),
    .bank_word     (bank_word),
    .bank_wdata    (bank_wdata),
    .bank_rdata    (filter_bank_rdata),
    .state         (state),
    .process_noise (process_noise)
  );

  channel_bank u_channel_bank (
    .clk            (map_clk),
    .rst_n          (core_rst_n),
    .bank_write     (bank_write),
    .bank_word      (bank_word),
    .bank_wdata     (bank_wdata),
    .bank_rdata     (input_bank_rdata),
    .channel_enable (channel_enable),
    .channel_length (channel_length)
  );

  residual_bank u_residual_bank (
    .clk         (map_clk),
    .rst_n       (core_rst_n),
    .bank_write  (bank_write),
    .bank_word   (bank_word),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (resid_bank_rdata),
    .power_ref   (power_ref),
    .var_code    (var_code),
    .var_carrier (var_carrier),
    .power_min   (power_min)
  );

  assign bank_rdata = pred_bank_rdata | filter_bank_rdata | input_bank_rdata | resid_bank_rdata;

  // Window read data from the owner of the selected macro
  always_comb begin
    win_done = |acc_win_done || filter_win_done || pred_win_done || nco_win_done || resid_win_done;
    if (win_macro < 4'(MACRO_COV0)) begin
      win_rdata = acc_win_rdata[win_macro[1:0]];
    end else if (win_macro < 4'(MACRO_PRED)) begin
      win_rdata = filter_win_rdata;
    end else if (win_macro == 4'(MACRO_PRED) || win_macro == 4'(MACRO_GEOM)) begin
      win_rdata = pred_win_rdata;
    end else if (win_macro == 4'(MACRO_NCO)) begin
      win_rdata = nco_win_rdata;
    end else begin
      win_rdata = resid_win_rdata;
    end
  end

  // Clock requests: the sequencer's schedule, each unit's own activity, MBIST and register accesses
  logic             window_acc;
  logic             window_cov;
  logic             window_pred;
  logic             window_nco;
  logic             window_resid;
  logic [3:0]       acc_active;
  logic             input_active;
  logic             sum_closing;
  logic             disc_active;
  logic [LANES-1:0] lane_active;
  logic [3:0]       acc_request;
  logic [LANES-1:0] lane_request;

  assign window_acc = window_clock_request && win_macro < 4'(MACRO_COV0);
  assign window_cov = window_clock_request && win_macro >= 4'(MACRO_COV0) && win_macro < 4'(MACRO_PRED);
  assign window_pred = window_clock_request && (win_macro == 4'(MACRO_PRED) || win_macro == 4'(MACRO_GEOM));
  assign window_nco = window_clock_request && win_macro == 4'(MACRO_NCO);
  assign window_resid = window_clock_request && win_macro >= 4'(MACRO_RESID0);

  for (genvar a = 0; a < 4; a++) begin : g_acc_request
    assign acc_request[a] = acc_active[a] || mbist_busy || (window_acc && win_macro[1:0] == 2'(a));
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_request
    assign lane_request[l] = seq_filter_request || lane_active[l] || mbist_busy || window_cov;
  end

  clock_control u_clock_control (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .acc_request    (acc_request),
    .disc_request   (disc_active || sum_closing),
    .pred_request   (seq_pred_request || mbist_busy || window_pred || geometry_clock_request),
    .lane_request   (lane_request),
    .vector_request (seq_filter_request || |lane_active || mbist_busy || window_cov || state_clock_request),
    .nco_request    (seq_nco_request || mbist_busy || window_nco),
    .state_request  (seq_state_request),
    .mbist_request  (mbist_start || mbist_busy),
    .input_request  (track_enable || track_start || input_active),
    .map_request    (map_request),
    .resid_request  (seq_resid_request || disc_active || mbist_busy || window_resid),
    .acc_clk        (acc_clk),
    .disc_clk       (disc_clk),
    .pred_clk       (pred_clk),
    .lane_clk       (lane_clk),
    .vector_clk     (vector_clk),
    .nco_clk        (nco_clk),
    .state_clk      (state_clk),
    .mbist_clk      (mbist_clk),
    .input_clk      (input_clk),
    .map_clk        (map_clk),
    .resid_clk      (resid_clk)
  );

  // MBIST controller
  mbist u_mbist (
    .clk            (mbist_clk),
    .rst_n          (core_rst_n),
    .start          (mbist_start),
    .collar_fail    (bist_fail),
    .busy           (mbist_busy),
    .done           (mbist_done),
    .fail           (mbist_fail),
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

  // Epoch sequencer
  logic        tracking_strobe;
  logic        nco_catch_up_start;
  logic        nco_words_taken;
  logic [31:0] nco_correction_strobes;

  sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .epoch_strobe         (epoch_strobe),
    .track_enable         (track_enable),
    .mbist_busy           (mbist_busy),
    .status_clear_overrun (status_clear_overrun),
    .page_mark_ready      (page_mark_ready),

    .tracking_strobe      (tracking_strobe),
    .buffer_swap          (buffer_swap),
    .open_buffer          (open_buffer),
    .closed_pending       (closed_pending),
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
    .catch_up_start       (nco_catch_up_start),
    .nco_start            (nco_start),
    .nco_done             (nco_done),
    .words_taken          (nco_words_taken),
    .correction_strobes   (nco_correction_strobes),
    .tracking             (tracking),
    .busy                 (busy),
    .overrun_sticky       (overrun_sticky),
    .overrun_count        (overrun_count),
    .epoch_count          (epoch_count),
    .header_epoch_count   (header_epoch_count),
    .page_pending         (page_pending),
    .active_page          (active_page),
    .resid_request        (seq_resid_request),
    .filter_request       (seq_filter_request),
    .pred_request         (seq_pred_request),
    .nco_request          (seq_nco_request),
    .state_request        (seq_state_request)
  );

  // Dump input and accumulators
  logic [31:0]             channel_held;
  logic [31:0]             channel_hold_set;
  logic                    channel_hold_set_valid;
  logic [31:0]             channel_hold_clear;
  logic [3:0]              acc_ram_men;
  logic                    acc_ram_wen;
  logic                    acc_ram_ren;
  logic [7:0]              acc_ram_addr;
  logic [47:0]             acc_ram_din;
  logic [1:0]              input_work_tags;
  logic [3:0][31:0]        acc_pending;
  logic [3:0][31:0]        acc_pending_tag;
  logic [3:0]              sum_request;
  logic [4:0]              sum_channel;
  logic [3:0]              sum_accept;
  logic [3:0]              sum_valid;
  logic [3:0][47:0]        sum_data;
  logic [3:0][1:0]         acc_work_tags;

  dump_input u_dump_input (
    .clk                    (input_clk),
    .rst_n                  (core_rst_n),

    .tracking_strobe        (tracking_strobe),
    .dump_valid             (dump_valid),
    .dump_data              (dump_data),
    .dump_ready             (dump_ready),
    .track_enable           (track_enable),
    .mbist_busy             (mbist_busy),
    .open_buffer            (open_buffer),
    .channel_hold_set       (channel_hold_set),
    .channel_hold_set_valid (channel_hold_set_valid),
    .channel_hold_clear     (channel_hold_clear),
    .channel_held           (channel_held),
    .channel_enable         (channel_enable),
    .channel_length         (channel_length),
    .pending                (acc_pending),
    .pending_tag            (acc_pending_tag),
    .sum_request            (sum_request),
    .sum_channel            (sum_channel),
    .sum_accept             (sum_accept),
    .sum_valid              (sum_valid),
    .ram_men                (acc_ram_men),
    .ram_wen                (acc_ram_wen),
    .ram_ren                (acc_ram_ren),
    .ram_addr               (acc_ram_addr),
    .ram_din                (acc_ram_din),
    .ram_rdata              (sum_data),
    .acc_active             (acc_active),
    .input_active           (input_active),
    .sum_closing            (sum_closing),
    .input_work_tags        (input_work_tags),
    .acc_work_tags          (acc_work_tags)
  );

  for (genvar a = 0; a < 4; a++) begin : g_acc
    accumulator #(.ANTENNA(a)) u_accumulator (
      .clk              (acc_clk[a]),
      .rst_n            (core_rst_n),
      .mbist_busy       (mbist_busy),
      .ram_men          (acc_ram_men[a]),
      .ram_wen          (acc_ram_wen),
      .ram_ren          (acc_ram_ren),
      .ram_addr         (acc_ram_addr),
      .ram_din          (acc_ram_din),
      .read_data        (sum_data[a]),
      .win_valid        (win_valid),
      .win_write        (win_write),
      .win_macro        (win_macro),
      .win_addr         (win_addr),
      .win_wdata        (win_wdata),
      .win_rdata        (acc_win_rdata[a]),
      .win_done         (acc_win_done[a]),
      .bist_en          (bist_en),
      .bist_men         (bist_men),
      .bist_wen         (bist_wen),
      .bist_ren         (bist_ren),
      .bist_addr        (bist_addr),
      .bist_wdata_bit   (bist_wdata_bit),
      .bist_checker     (bist_checker),
      .bist_port_b      (bist_port_b),
      .bist_compare     (bist_compare),
      .bist_clear       (bist_clear),
      .bist_fail        (bist_fail[MACRO_ACC0 + a]),
      .bist_fail_addr   (bist_fail_addr[MACRO_ACC0 + a]),
      .bist_fail_port_b (bist_fail_port_b[MACRO_ACC0 + a])
    );
  end

  // Discriminator and residual buffers
  logic         resid_write_valid;
  logic         resid_write_buffer;
  logic [7:0]   resid_write_slot;
  logic [63:0]  resid_write_data;
  logic         resid_write_ready;
  logic         resid_rd_en;
  logic         resid_rd_buffer;
  logic [7:0]   resid_rd_slot;
  logic [63:0]  resid_rd_data;
  logic         flag_buffer;
  logic [255:0] flags;
  logic [1:0][31:0] buffer_power_ref;
  logic [1:0][31:0] buffer_var_code;
  logic [1:0][31:0] buffer_var_carrier;
  logic [1:0][31:0] buffer_power_min;
  logic         resid_write_keep;

  discriminator u_discriminator (
    .clk             (disc_clk),
    .rst_n           (core_rst_n),
    .track_enable    (track_enable),
    .open_buffer        (open_buffer),
    .buffer_power_ref   (buffer_power_ref),
    .buffer_var_code    (buffer_var_code),
    .buffer_var_carrier (buffer_var_carrier),
    .buffer_power_min   (buffer_power_min),
    .channel_held    (channel_held),
    .acc_pending     (acc_pending),
    .acc_pending_tag (acc_pending_tag),
    .sum_request     (sum_request),
    .sum_channel     (sum_channel),
    .sum_accept      (sum_accept),
    .sum_valid       (sum_valid),
    .sum_data        (sum_data),
    .input_work_tags (input_work_tags),
    .acc_work_tags   (acc_work_tags),
    .write_valid     (resid_write_valid),
    .write_buffer    (resid_write_buffer),
    .write_slot      (resid_write_slot),
    .write_data      (resid_write_data),
    .write_keep      (resid_write_keep),
    .write_ready     (resid_write_ready),
    .closed_pending  (closed_pending),
    .disc_active     (disc_active)
  );

  residual_buffer u_residual_buffer (
    .clk              (resid_clk),
    .rst_n            (core_rst_n),
    .track_enable     (track_enable),
    .mbist_busy       (mbist_busy),
    .open_buffer      (open_buffer),
    .buffer_swap      (buffer_swap),
    .power_ref        (power_ref),
    .var_code         (var_code),
    .var_carrier      (var_carrier),
    .power_min        (power_min),
    .buffer_power_ref   (buffer_power_ref),
    .buffer_var_code    (buffer_var_code),
    .buffer_var_carrier (buffer_var_carrier),
    .buffer_power_min   (buffer_power_min),
    .channel_held     (channel_held),
    .write_valid      (resid_write_valid),
    .write_buffer     (resid_write_buffer),
    .write_slot       (resid_write_slot),
    .write_data       (resid_write_data),
    .write_keep       (resid_write_keep),
    .write_ready      (resid_write_ready),
    .resid_rd_en      (resid_rd_en),
    .resid_rd_buffer  (resid_rd_buffer),
    .resid_rd_slot    (resid_rd_slot),
    .resid_rd_data    (resid_rd_data),
    .flag_buffer      (flag_buffer),
    .flags            (flags),
    .win_valid        (win_valid),
    .win_write        (win_write),
    .win_macro        (win_macro),
    .win_addr         (win_addr),
    .win_wdata        (win_wdata),
    .win_rdata        (resid_win_rdata),
    .win_done         (resid_win_done),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_wdata_bit   (bist_wdata_bit),
    .bist_checker     (bist_checker),
    .bist_port_b      (bist_port_b),
    .bist_compare     (bist_compare),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[MACRO_RESID1:MACRO_RESID0]),
    .bist_fail_addr   (bist_fail_addr[MACRO_RESID1:MACRO_RESID0]),
    .bist_fail_port_b (bist_fail_port_b[MACRO_RESID1:MACRO_RESID0])
  );

  // Filter
  logic [31:0]      captured_seconds;
  logic             row_req;
  logic [7:0]       row_slot;
  logic             row_valid;
  logic [6:0][31:0] row_h;

  filter_engine u_filter_engine (
    .clk              (vector_clk),
    .lane_clk         (lane_clk),
    .rst_n            (core_rst_n),
    .mbist_busy       (mbist_busy),
    .start            (filter_start),
    .elapsed_epochs   (elapsed_epochs),
    .closed_buffer    (closed_buffer),
    .done             (filter_done),
    .update_count     (update_count),
    .config_capture   (config_capture),
    .epoch_seconds    (captured_seconds),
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
    .win_rdata        (filter_win_rdata),
    .win_done         (filter_win_done),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_wdata_bit   (bist_wdata_bit),
    .bist_checker     (bist_checker),
    .bist_port_b      (bist_port_b),
    .bist_compare     (bist_compare),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[MACRO_COV0 +: LANES]),
    .bist_fail_addr   (bist_fail_addr[MACRO_COV0 +: LANES]),
    .bist_fail_port_b (bist_fail_port_b[MACRO_COV0 +: LANES])
  );

  // Geometry and prediction
  logic [31:0] predicted_channels;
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

  geometry_predictor u_geometry_predictor (
    .clk                    (pred_clk),
    .rst_n                  (core_rst_n),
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
    .mbist_busy             (mbist_busy),
    .predicted_channels     (predicted_channels),
    .captured_seconds       (captured_seconds),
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
    .bist_en                (bist_en),
    .bist_men               (bist_men),
    .bist_wen               (bist_wen),
    .bist_ren               (bist_ren),
    .bist_addr              (bist_addr),
    .bist_wdata_bit         (bist_wdata_bit),
    .bist_checker           (bist_checker),
    .bist_port_b            (bist_port_b),
    .bist_compare           (bist_compare),
    .bist_clear             (bist_clear),
    .pred_bist_fail         (bist_fail[MACRO_PRED]),
    .pred_bist_fail_addr    (bist_fail_addr[MACRO_PRED]),
    .pred_bist_fail_port_b  (bist_fail_port_b[MACRO_PRED]),
    .geom_bist_fail         (bist_fail[MACRO_GEOM]),
    .geom_bist_fail_addr    (bist_fail_addr[MACRO_GEOM]),
    .geom_bist_fail_port_b  (bist_fail_port_b[MACRO_GEOM])
  );

  // NCO link
  nco_stage u_nco_stage (
    .clk                (nco_clk),
    .rst_n              (core_rst_n),
    .catch_up_start     (nco_catch_up_start),
    .start              (nco_start),
    .done               (nco_done),
    .elapsed_epochs     (elapsed_epochs),
    .correction_strobes (nco_correction_strobes),
    .channel_mask       (predicted_channels),
    .mbist_busy         (mbist_busy),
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
    .words_taken        (nco_words_taken),
    .win_valid          (win_valid),
    .win_write          (win_write),
    .win_macro          (win_macro),
    .win_addr           (win_addr),
    .win_wdata          (win_wdata),
    .win_rdata          (nco_win_rdata),
    .win_done           (nco_win_done),
    .bist_en            (bist_en),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_wdata_bit     (bist_wdata_bit),
    .bist_checker       (bist_checker),
    .bist_port_b        (bist_port_b),
    .bist_compare       (bist_compare),
    .bist_clear         (bist_clear),
    .bist_fail          (bist_fail[MACRO_NCO]),
    .bist_fail_addr     (bist_fail_addr[MACRO_NCO]),
    .bist_fail_port_b   (bist_fail_port_b[MACRO_NCO])
  );

  // State link
  state_output u_state_output (
    .clk            (state_clk),
    .rst_n          (core_rst_n),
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

endmodule
