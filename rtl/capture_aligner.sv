module capture_aligner
  import ca_pkg::*;
(
  input  logic         pll_a,
  input  logic         pll_b,
  input  logic         scan_clk,
  input  logic         rx_clk,
  input  logic         ts_clk,
  input  logic         rst_n,
  input  logic         rx_rst_n,
  input  logic         ts_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [191:0] cam_tdata,
  input  logic [7:0]   cam_tvalid,
  input  logic [7:0]   cam_tuser,
  input  logic [7:0]   cam_tlast,
  output logic [7:0]   cam_tready,

  output logic         isp_clk,
  output logic [35:0]  isp_tdata,
  output logic         isp_tvalid,
  input  logic         isp_tready,
  output logic         isp_tlast,
  output logic         isp_tuser,
  output logic [2:0]   isp_tdest,

  input  logic [12:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [12:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic         axi_irq,
  output logic         axi_clk_out,

  input  logic [63:0]  ts_time,
  output logic [7:0]   fsync
);

  // clocks and resets
  logic core_clk;
  logic axi_clk;
  logic rx_root_clk;
  logic ts_root_clk;
  logic axi_phase;
  logic core_rst_n;
  logic axi_rst_n;
  logic rx_domain_rst_n;
  logic ts_domain_rst_n;
  logic mode_request;
  logic mode_now;
  logic switching;

  // configuration
  logic        cfg_run;
  logic [7:0]  cfg_cam_en;
  logic [10:0] cfg_frame_height;
  logic [15:0] cfg_line_delay;
  logic [23:0] cfg_row_timeout;

  // camera lanes and merger
  logic [7:0][10:0] lines_stored;
  logic [7:0]       frame_open;
  logic [7:0]       frame_ended;
  logic [7:0]       release_frame;
  logic [7:0]       guard_off;
  logic [7:0][20:0] need_pos;
  logic [7:0]       rd_en;
  logic [7:0][10:0] rd_addr;
  logic [7:0][38:0] rd_data;
  logic [7:0]       ev_len_err;
  logic [7:0]       ev_height_err;
  logic [7:0]       ev_frame_start;
  logic [7:0]       frame_started;
  logic [7:0]       ev_par_err;
  logic [7:0]       ev_timeout;
  logic             merger_busy;
  logic [7:0]       ts_valid;
  logic [7:0][63:0] ts_value;

  // embedded store
  logic [7:0]       st_valid;
  logic [7:0][63:0] st_word;
  logic [7:0][4:0]  st_index;
  logic [7:0]       st_last;
  logic [7:0]       st_ready;
  logic             store_rd_req;
  logic [8:0]       store_rd_addr;
  logic             store_rd_done;
  logic [63:0]      store_rd_data;
  logic [7:0]       ev_store_done;
  logic [7:0]       store_bank;

  // time base link
  logic             axi_link_rst_n;
  logic             ts_link_rst_n;
  logic             setting_valid;
  logic [3:0]       setting_index;
  logic [63:0]      setting_data;
  logic             setting_ready;
  logic             ts_setting_valid;
  logic [3:0]       ts_setting_index;
  logic [63:0]      ts_setting_data;
  logic             stamp_valid;
  logic [2:0]       stamp_camera;
  logic [63:0]      stamp_value;
  logic             stamp_ready;
  logic             ts_status_valid;
  logic             ts_status_camera_valid;
  logic [2:0]       ts_status_camera;
  logic [31:0]      ts_status_trim;
  logic [31:0]      ts_status_error;
  logic             ts_status_armed;
  logic             ts_status_start_late;
  logic             ts_status_ts_lost;
  logic             ts_status_ready;
  logic             status_valid;
  logic             status_camera_valid;
  logic [2:0]       status_camera;
  logic [31:0]      status_trim;
  logic [31:0]      status_error;
  logic             status_armed;
  logic             status_start_late;
  logic             status_ts_lost;
  logic             ts_running;

  // servo and triggers
  logic [63:0]      time_now;
  logic             armed;
  logic             load;
  logic [63:0]      start_time;
  logic [7:0][31:0] sched_offset;
  logic [31:0]      period_ns;
  logic [31:0]      period_frac;
  logic [7:0][31:0] trim;
  logic [15:0]      fsync_width;
  logic [7:0]       lost;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  clock_reset u_clock_reset (
    .pll_a           (pll_a),
    .pll_b           (pll_b),
    .scan_clk        (scan_clk),
    .rx_clk          (rx_clk),
    .ts_clk          (ts_clk),
    .rst_n           (rst_n),
    .rx_rst_n        (rx_rst_n),
    .ts_rst_n        (ts_rst_n),
    .test_mode       (test_mode),
    .mode_request    (mode_request),
    .mode_now        (mode_now),
    .switching       (switching),
    .core_clk        (core_clk),
    .axi_clk         (axi_clk),
    .rx_root_clk     (rx_root_clk),
    .ts_root_clk     (ts_root_clk),
    .isp_clk         (isp_clk),
    .axi_clk_out     (axi_clk_out),
    .axi_phase       (axi_phase),
    .core_rst_n      (core_rst_n),
    .axi_rst_n       (axi_rst_n),
    .rx_domain_rst_n (rx_domain_rst_n),
    .ts_domain_rst_n (ts_domain_rst_n)
  );

  // camera lanes
  for (genvar c = 0; c < NUM_CAMERAS; c++) begin : g_cam
    camera_lane #(.DEPTH(FIFO_DEPTH)) u_lane (
      .rx_clk           (rx_root_clk),
      .rx_rst_n         (rx_domain_rst_n),
      .core_clk         (core_clk),
      .core_rst_n       (core_rst_n),
      .test_mode        (test_mode),
      .scan_en          (scan_en),
      .cam_tdata        (cam_tdata[24*c +: 24]),
      .cam_tvalid       (cam_tvalid[c]),
      .cam_tuser        (cam_tuser[c]),
      .cam_tlast        (cam_tlast[c]),
      .cam_tready       (cam_tready[c]),
      .cfg_enable       (cfg_cam_en[c]),
      .cfg_frame_height (cfg_frame_height),
      .lines_stored     (lines_stored[c]),
      .frame_open       (frame_open[c]),
      .frame_ended      (frame_ended[c]),
      .release_frame    (release_frame[c]),
      .guard_off        (guard_off[c]),
      .need_pos         (need_pos[c]),
      .rd_en            (rd_en[c]),
      .rd_addr          (rd_addr[c]),
      .rd_data          (rd_data[c]),
      .ev_len_err       (ev_len_err[c]),
      .ev_height_err    (ev_height_err[c]),
      .ev_frame_start   (ev_frame_start[c]),
      .frame_started    (frame_started[c]),
      .ts_valid         (ts_valid[c]),
      .ts_value         (ts_value[c]),
      .st_valid         (st_valid[c]),
      .st_word          (st_word[c]),
      .st_index         (st_index[c]),
      .st_last          (st_last[c]),
      .st_ready         (st_ready[c])
    );
  end

  row_merger u_row_merger (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .cfg_run           (cfg_run),
    .cfg_cam_en        (cfg_cam_en),
    .cfg_line_delay    (cfg_line_delay),
    .cfg_row_timeout   (cfg_row_timeout),
    .lines_stored      (lines_stored),
    .frame_open        (frame_open),
    .frame_ended       (frame_ended),
    .frame_started     (frame_started),
    .release_frame     (release_frame),
    .guard_off         (guard_off),
    .need_pos          (need_pos),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data),
    .isp_tready        (isp_tready),
    .isp_tdata         (isp_tdata),
    .isp_tvalid        (isp_tvalid),
    .isp_tlast         (isp_tlast),
    .isp_tuser         (isp_tuser),
    .isp_tdest         (isp_tdest),
    .ev_par_err        (ev_par_err),
    .ev_timeout        (ev_timeout),
    .merger_busy       (merger_busy)
  );

  embedded_store u_embedded_store (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .axi_phase     (axi_phase),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .st_valid      (st_valid),
    .st_word       (st_word),
    .st_index      (st_index),
    .st_last       (st_last),
    .st_ready      (st_ready),
    .store_rd_req  (store_rd_req),
    .store_rd_addr (store_rd_addr),
    .store_rd_done (store_rd_done),
    .store_rd_data (store_rd_data),
    .ev_store_done (ev_store_done),
    .store_bank    (store_bank)
  );

  axi_regs u_axi_regs (
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_rst_n),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .axi_phase           (axi_phase),
    .scan_en             (scan_en),
    .axi_awaddr          (axi_awaddr),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_bresp           (axi_bresp),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_araddr          (axi_araddr),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_irq             (axi_irq),
    .mode_request        (mode_request),
    .mode_now            (mode_now),
    .switching           (switching),
    .cfg_run             (cfg_run),
    .cfg_cam_en          (cfg_cam_en),
    .cfg_frame_height    (cfg_frame_height),
    .cfg_line_delay      (cfg_line_delay),
    .cfg_row_timeout     (cfg_row_timeout),
    .merger_busy         (merger_busy),
    .ev_len_err          (ev_len_err),
    .ev_par_err          (ev_par_err),
    .ev_frame_start      (ev_frame_start),
    .ev_height_err       (ev_height_err),
    .ev_timeout          (ev_timeout),
    .ev_store_done       (ev_store_done),
    .ts_value            (ts_value),
    .store_bank          (store_bank),
    .store_rd_req        (store_rd_req),
    .store_rd_addr       (store_rd_addr),
    .store_rd_done       (store_rd_done),
    .store_rd_data       (store_rd_data),
    .link_rst_n          (axi_link_rst_n),
    .setting_valid       (setting_valid),
    .setting_index       (setting_index),
    .setting_data        (setting_data),
    .setting_ready       (setting_ready),
    .status_valid        (status_valid),
    .status_camera_valid (status_camera_valid),
    .status_camera       (status_camera),
    .status_trim         (status_trim),
    .status_error        (status_error),
    .status_armed        (status_armed),
    .status_start_late   (status_start_late),
    .status_ts_lost      (status_ts_lost),
    .ts_running          (ts_running)
  );

  ts_bridge u_ts_bridge (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .axi_clk                (axi_clk),
    .axi_rst_n              (axi_rst_n),
    .ts_clk                 (ts_root_clk),
    .ts_rst_n               (ts_domain_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .ts_valid               (ts_valid),
    .ts_value               (ts_value),
    .stamp_valid            (stamp_valid),
    .stamp_camera           (stamp_camera),
    .stamp_value            (stamp_value),
    .stamp_ready            (stamp_ready),
    .axi_link_rst_n         (axi_link_rst_n),
    .setting_valid          (setting_valid),
    .setting_index          (setting_index),
    .setting_data           (setting_data),
    .setting_ready          (setting_ready),
    .ts_link_rst_n          (ts_link_rst_n),
    .ts_setting_valid       (ts_setting_valid),
    .ts_setting_index       (ts_setting_index),
    .ts_setting_data        (ts_setting_data),
    .ts_status_valid        (ts_status_valid),
    .ts_status_camera_valid (ts_status_camera_valid),
    .ts_status_camera       (ts_status_camera),
    .ts_status_trim         (ts_status_trim),
    .ts_status_error        (ts_status_error),
    .ts_status_armed        (ts_status_armed),
    .ts_status_start_late   (ts_status_start_late),
    .ts_status_ts_lost      (ts_status_ts_lost),
    .ts_status_ready        (ts_status_ready),
    .status_valid           (status_valid),
    .status_camera_valid    (status_camera_valid),
    .status_camera          (status_camera),
    .status_trim            (status_trim),
    .status_error           (status_error),
    .status_armed           (status_armed),
    .status_start_late      (status_start_late),
    .status_ts_lost         (status_ts_lost),
    .ts_running             (ts_running)
  );

  genlock_servo u_genlock_servo (
    .ts_clk              (ts_root_clk),
    .ts_rst_n            (ts_domain_rst_n),
    .link_rst_n          (ts_link_rst_n),
    .scan_en             (scan_en),
    .ts_time             (ts_time),
    .setting_valid       (ts_setting_valid),
    .setting_index       (ts_setting_index),
    .setting_data        (ts_setting_data),
    .stamp_valid         (stamp_valid),
    .stamp_camera        (stamp_camera),
    .stamp_value         (stamp_value),
    .stamp_ready         (stamp_ready),
    .status_valid        (ts_status_valid),
    .status_camera_valid (ts_status_camera_valid),
    .status_camera       (ts_status_camera),
    .status_trim         (ts_status_trim),
    .status_error        (ts_status_error),
    .status_armed        (ts_status_armed),
    .status_start_late   (ts_status_start_late),
    .status_ts_lost      (ts_status_ts_lost),
    .status_ready        (ts_status_ready),
    .time_now            (time_now),
    .armed               (armed),
    .load                (load),
    .start_time          (start_time),
    .sched_offset        (sched_offset),
    .period_ns           (period_ns),
    .period_frac         (period_frac),
    .trim                (trim),
    .fsync_width         (fsync_width),
    .lost                (lost)
  );

  for (genvar c = 0; c < NUM_CAMERAS; c++) begin : g_trig
    trigger_gen u_trigger_gen (
      .ts_clk      (ts_root_clk),
      .ts_rst_n    (ts_domain_rst_n),
      .scan_en     (scan_en),
      .time_now    (time_now),
      .armed       (armed),
      .load        (load),
      .start_time  (start_time),
      .offset      (sched_offset[c]),
      .period_ns   (period_ns),
      .period_frac (period_frac),
      .trim        (trim[c]),
      .fsync_width (fsync_width),
      .lost        (lost[c]),
      .fsync       (fsync[c])
    );
  end

endmodule
