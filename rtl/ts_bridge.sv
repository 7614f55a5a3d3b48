module ts_bridge (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             axi_clk,
  input  logic             axi_rst_n,
  input  logic             ts_clk,
  input  logic             ts_rst_n,
  input  logic             test_mode,
  input  logic             scan_en,

  input  logic [7:0]       ts_valid,
  input  logic [7:0][63:0] ts_value,

  output logic             stamp_valid,
  output logic [2:0]       stamp_camera,
  output logic [63:0]      stamp_value,
  input  logic             stamp_ready,

  output logic             axi_link_rst_n,
  input  logic             setting_valid,
  input  logic [3:0]       setting_index,
  input  logic [63:0]      setting_data,
  output logic             setting_ready,

  output logic             ts_link_rst_n,
  output logic             ts_setting_valid,
  output logic [3:0]       ts_setting_index,
  output logic [63:0]      ts_setting_data,

  input  logic             ts_status_valid,
  input  logic             ts_status_camera_valid,
  input  logic [2:0]       ts_status_camera,
  input  logic [31:0]      ts_status_trim,
  input  logic [31:0]      ts_status_error,
  input  logic             ts_status_armed,
  input  logic             ts_status_start_late,
  input  logic             ts_status_ts_lost,
  output logic             ts_status_ready,

  output logic             status_valid,
  output logic             status_camera_valid,
  output logic [2:0]       status_camera,
  output logic [31:0]      status_trim,
  output logic [31:0]      status_error,
  output logic             status_armed,
  output logic             status_start_late,
  output logic             status_ts_lost,
  output logic             ts_running
);

  // a far reset reaches an end in 2 or 3 of its cycles and the toggle that it clears in 4 or 5,
  // so the end is in reset before it can take that toggle, even one that leads by a cycle
  localparam int TOGGLE_STAGES = 4;

  // link resets
  logic core_link_rst_n;
  logic core_near_rst_n;
  logic core_far_catch_n;
  logic core_far_sync_n;
  logic core_far_rst_n;
  logic axi_near_rst_n;
  logic axi_far_catch_n;
  logic axi_far_sync_n;
  logic axi_far_rst_n;
  logic ts_near_rst_n;
  logic ts_far_catch_n;
  logic ts_far_sync_n;
  logic ts_far_rst_n;

  // gated clocks of the held words
  logic        stamp_hold_load;
  logic        stamp_hold_clk;
  logic        stamp_load;
  logic        stamp_clk;
  logic        setting_hold_load;
  logic        setting_hold_clk;
  logic        setting_load;
  logic        setting_clk;
  logic        status_hold_load;
  logic        status_hold_clk;
  logic        status_load;
  logic        status_clk;

  // timestamp channel, core end
  logic [7:0]  stamp_pending;
  logic        pick_valid;
  logic [2:0]  pick_camera;
  logic [2:0]  lowest_pending;
  logic        stamp_req;
  logic        stamp_ack_seen;
  logic        stamp_idle;
  logic [2:0]  stamp_hold_camera;
  logic [63:0] stamp_hold_value;

  // timestamp channel, ts end
  logic        stamp_req_seen;
  logic        stamp_ack;

  // settings channel
  logic        setting_req;
  logic        setting_ack_seen;
  logic [3:0]  setting_hold_index;
  logic [63:0] setting_hold_data;
  logic        setting_req_seen;
  logic        setting_ack;

  // status channel
  logic        status_req;
  logic        status_ack_seen;
  logic [70:0] status_hold;
  logic        status_req_seen;
  logic        status_ack;

  // link resets: either end's reset holds both ends of a channel, so a lone reset makes no
  // transfer. A far reset lands only on the catch stages' clears, and two more stages take both
  // of its edges onto the end's own clock.
  reset_sync #(.STAGES(2)) u_core_link_reset (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_near_rst_n)
  );

  reset_sync #(.STAGES(2)) u_core_far_catch (
    .clk       (core_clk),
    .arst_n    (ts_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_far_catch_n)
  );

  sync_bits u_core_far_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (core_far_catch_n),
    .q     (core_far_sync_n)
  );

  clock_mux u_core_far_mux (
    .clk0    (core_far_sync_n),
    .clk1    (ts_rst_n),
    .select  (test_mode),
    .clk_out (core_far_rst_n)
  );

  assign core_link_rst_n = core_near_rst_n & core_far_rst_n;

  reset_sync #(.STAGES(2)) u_axi_link_reset (
    .clk       (axi_clk),
    .arst_n    (axi_rst_n),
    .test_mode (test_mode),
    .rst_n     (axi_near_rst_n)
  );

  reset_sync #(.STAGES(2)) u_axi_far_catch (
    .clk       (axi_clk),
    .arst_n    (ts_rst_n),
    .test_mode (test_mode),
    .rst_n     (axi_far_catch_n)
  );

  sync_bits u_axi_far_sync (
    .clk   (axi_clk),
    .rst_n (axi_rst_n),
    .d     (axi_far_catch_n),
    .q     (axi_far_sync_n)
  );

  clock_mux u_axi_far_mux (
    .clk0    (axi_far_sync_n),
    .clk1    (ts_rst_n),
    .select  (test_mode),
    .clk_out (axi_far_rst_n)
  );

  assign axi_link_rst_n = axi_near_rst_n & axi_far_rst_n;

  reset_sync #(.STAGES(2)) u_ts_link_reset (
    .clk       (ts_clk),
    .arst_n    (ts_rst_n),
    .test_mode (test_mode),
    .rst_n     (ts_near_rst_n)
  );

  reset_sync #(.STAGES(2)) u_ts_far_catch (
    .clk       (ts_clk),
    .arst_n    (core_rst_n & axi_rst_n),
    .test_mode (test_mode),
    .rst_n     (ts_far_catch_n)
  );

  // ts_rst_n leaves this one alone, for the held status below
  sync_bits u_ts_far_sync (
    .clk   (ts_clk),
    .rst_n (1'b1),
    .d     (ts_far_catch_n),
    .q     (ts_far_sync_n)
  );

  clock_mux u_ts_far_mux (
    .clk0    (ts_far_sync_n),
    .clk1    (core_rst_n & axi_rst_n),
    .select  (test_mode),
    .clk_out (ts_far_rst_n)
  );

  assign ts_link_rst_n = ts_near_rst_n & ts_far_rst_n;

  // time base reset state for the register file, low while either side is in reset
  sync_bits u_ts_running_sync (
    .clk   (axi_clk),
    .rst_n (axi_rst_n),
    .d     (ts_rst_n),
    .q     (ts_running)
  );

  // timestamps: one channel shared by the cameras, lowest pending camera first
  always_comb begin
    lowest_pending = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (stamp_pending[c]) begin
        lowest_pending = 3'(c);
      end
    end
  end

  assign stamp_idle = stamp_req == stamp_ack_seen;

  always_ff @(posedge core_clk) begin
    if (!core_link_rst_n) begin
      stamp_pending <= '0;
      pick_valid    <= 1'b0;
      pick_camera   <= '0;
    end else begin
      stamp_pending <= stamp_pending | ts_valid;
      if (pick_valid) begin
        stamp_pending[pick_camera] <= ts_valid[pick_camera];
        pick_valid                 <= 1'b0;
      end else if (stamp_idle && stamp_pending != 8'd0) begin
        pick_camera <= lowest_pending;
        pick_valid  <= 1'b1;
      end
    end
  end

  assign stamp_hold_load = !core_link_rst_n | pick_valid;

  clock_gate u_stamp_hold_clock_gate (
    .clk         (core_clk),
    .enable      (stamp_hold_load),
    .test_enable (scan_en),
    .gated_clk   (stamp_hold_clk)
  );

  always_ff @(posedge stamp_hold_clk) begin
    if (!core_link_rst_n) begin
      stamp_hold_camera <= '0;
      stamp_hold_value  <= '0;
    end else begin
      stamp_hold_camera <= pick_camera;
      stamp_hold_value  <= ts_value[pick_camera];
    end
  end

  always_ff @(posedge core_clk or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      stamp_req <= 1'b0;
    end else if (pick_valid) begin
      stamp_req <= ~stamp_req;
    end
  end

  sync_bits #(.STAGES(TOGGLE_STAGES)) u_stamp_ack_sync (
    .clk   (core_clk),
    .rst_n (core_link_rst_n),
    .d     (stamp_ack),
    .q     (stamp_ack_seen)
  );

  sync_bits #(.STAGES(TOGGLE_STAGES)) u_stamp_req_sync (
    .clk   (ts_clk),
    .rst_n (ts_link_rst_n),
    .d     (stamp_req),
    .q     (stamp_req_seen)
  );

  always_ff @(posedge ts_clk or negedge ts_link_rst_n) begin
    if (!ts_link_rst_n) begin
      stamp_ack <= 1'b0;
    end else if (stamp_req_seen != stamp_ack && stamp_ready) begin
      stamp_ack <= ~stamp_ack;
    end
  end

  always_ff @(posedge ts_clk) begin
    if (!ts_link_rst_n) begin
      stamp_valid <= 1'b0;
    end else begin
      stamp_valid <= stamp_req_seen != stamp_ack && stamp_ready;
    end
  end

  assign stamp_load = !ts_link_rst_n | ((stamp_req_seen != stamp_ack) & stamp_ready);

  clock_gate u_stamp_clock_gate (
    .clk         (ts_clk),
    .enable      (stamp_load),
    .test_enable (scan_en),
    .gated_clk   (stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    if (!ts_link_rst_n) begin
      stamp_camera <= '0;
      stamp_value  <= '0;
    end else begin
      stamp_camera <= stamp_hold_camera;
      stamp_value  <= stamp_hold_value;
    end
  end

  // settings: register file to time base
  assign setting_ready = axi_link_rst_n & (setting_req == setting_ack_seen);

  always_ff @(posedge axi_clk or negedge axi_link_rst_n) begin
    if (!axi_link_rst_n) begin
      setting_req <= 1'b0;
    end else if (setting_valid && setting_ready) begin
      setting_req <= ~setting_req;
    end
  end

  assign setting_hold_load = !axi_link_rst_n | (setting_valid & setting_ready);

  clock_gate u_setting_hold_clock_gate (
    .clk         (axi_clk),
    .enable      (setting_hold_load),
    .test_enable (scan_en),
    .gated_clk   (setting_hold_clk)
  );

  always_ff @(posedge setting_hold_clk) begin
    if (!axi_link_rst_n) begin
      setting_hold_index <= '0;
      setting_hold_data  <= '0;
    end else begin
      setting_hold_index <= setting_index;
      setting_hold_data  <= setting_data;
    end
  end

  sync_bits #(.STAGES(TOGGLE_STAGES)) u_setting_ack_sync (
    .clk   (axi_clk),
    .rst_n (axi_link_rst_n),
    .d     (setting_ack),
    .q     (setting_ack_seen)
  );

  sync_bits #(.STAGES(TOGGLE_STAGES)) u_setting_req_sync (
    .clk   (ts_clk),
    .rst_n (ts_link_rst_n),
    .d     (setting_req),
    .q     (setting_req_seen)
  );

  always_ff @(posedge ts_clk or negedge ts_link_rst_n) begin
    if (!ts_link_rst_n) begin
      setting_ack <= 1'b0;
    end else if (setting_req_seen != setting_ack) begin
      setting_ack <= ~setting_ack;
    end
  end

  always_ff @(posedge ts_clk) begin
    if (!ts_link_rst_n) begin
      ts_setting_valid <= 1'b0;
    end else begin
      ts_setting_valid <= setting_req_seen != setting_ack;
    end
  end

  assign setting_load = !ts_link_rst_n | (setting_req_seen != setting_ack);

  clock_gate u_setting_clock_gate (
    .clk         (ts_clk),
    .enable      (setting_load),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    if (!ts_link_rst_n) begin
      ts_setting_index <= '0;
      ts_setting_data  <= '0;
    end else begin
      ts_setting_index <= setting_hold_index;
      ts_setting_data  <= setting_hold_data;
    end
  end

  // status: time base to register file
  assign ts_status_ready = ts_link_rst_n & (status_req == status_ack_seen);

  always_ff @(posedge ts_clk or negedge ts_link_rst_n) begin
    if (!ts_link_rst_n) begin
      status_req <= 1'b0;
    end else if (ts_status_valid && ts_status_ready) begin
      status_req <= ~status_req;
    end
  end

  // ts_clk runs through ts_rst_n, so the held status clears only with the far reset and stays
  // whole while the register file can still take it
  assign status_hold_load = !ts_far_rst_n | (ts_status_valid & ts_status_ready);

  clock_gate u_status_hold_clock_gate (
    .clk         (ts_clk),
    .enable      (status_hold_load),
    .test_enable (scan_en),
    .gated_clk   (status_hold_clk)
  );

  always_ff @(posedge status_hold_clk) begin
    if (!ts_far_rst_n) begin
      status_hold <= '0;
    end else begin
      status_hold <= {ts_status_camera_valid, ts_status_camera, ts_status_trim, ts_status_error,
                      ts_status_armed, ts_status_start_late, ts_status_ts_lost};
    end
  end

  sync_bits #(.STAGES(TOGGLE_STAGES)) u_status_ack_sync (
    .clk   (ts_clk),
    .rst_n (ts_link_rst_n),
    .d     (status_ack),
    .q     (status_ack_seen)
  );

  sync_bits #(.STAGES(TOGGLE_STAGES)) u_status_req_sync (
    .clk   (axi_clk),
    .rst_n (axi_link_rst_n),
    .d     (status_req),
    .q     (status_req_seen)
  );

  always_ff @(posedge axi_clk or negedge axi_link_rst_n) begin
    if (!axi_link_rst_n) begin
      status_ack <= 1'b0;
    end else if (status_req_seen != status_ack) begin
      status_ack <= ~status_ack;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_link_rst_n) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= status_req_seen != status_ack;
    end
  end

  assign status_load = !axi_link_rst_n | (status_req_seen != status_ack);

  clock_gate u_status_clock_gate (
    .clk         (axi_clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!axi_link_rst_n) begin
      status_camera_valid <= 1'b0;
      status_camera       <= '0;
      status_trim         <= '0;
      status_error        <= '0;
      status_armed        <= 1'b0;
      status_start_late   <= 1'b0;
      status_ts_lost      <= 1'b0;
    end else begin
      {status_camera_valid, status_camera, status_trim, status_error,
       status_armed, status_start_late, status_ts_lost} <= status_hold;
    end
  end

endmodule
