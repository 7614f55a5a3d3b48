module genlock_servo
  import ca_pkg::*;
(
  input  logic             ts_clk,
  input  logic             ts_rst_n,
  input  logic             link_rst_n,
  input  logic             scan_en,
  input  logic [63:0]      ts_time,

  input  logic             setting_valid,
  input  logic [3:0]       setting_index,
  input  logic [63:0]      setting_data,

  input  logic             stamp_valid,
  input  logic [2:0]       stamp_camera,
  input  logic [63:0]      stamp_value,
  output logic             stamp_ready,

  output logic             status_valid,
  output logic             status_camera_valid,
  output logic [2:0]       status_camera,
  output logic [31:0]      status_trim,
  output logic [31:0]      status_error,
  output logic             status_armed,
  output logic             status_start_late,
  output logic             status_ts_lost,
  input  logic             status_ready,

  output logic [63:0]      time_now,
  output logic             armed,
  output logic             load,
  output logic [63:0]      start_time,
  output logic [7:0][31:0] sched_offset,
  output logic [31:0]      period_ns,
  output logic [31:0]      period_frac,
  output logic [7:0][31:0] trim,
  output logic [15:0]      fsync_width,
  input  logic [7:0]       lost
);

  typedef enum logic [1:0] {
    SERVO_IDLE,
    SERVO_FOLD,
    SERVO_INTEGRATE,
    SERVO_TRIM
  } servo_state_t;

  logic [15:0]       kp;
  logic [15:0]       ki;
  logic [30:0]       trim_limit;

  logic [63:0]       schedule_ns;
  logic [31:0]       schedule_frac;
  logic [95:0]       schedule_next;

  logic              arm_request;
  logic              disarm_request;
  logic              arm_accept;
  logic              arm_reject;
  logic              any_lost;

  servo_state_t      servo_state;
  logic [2:0]        camera;
  logic [63:0]       difference;
  logic [63:0]       half_period;
  logic [63:0]       folded;
  logic [31:0]       error;
  logic [31:0]       error_next;
  logic [15:0]       gain;
  logic signed [48:0] product;
  logic signed [32:0] scaled;
  logic signed [33:0] update_sum;
  logic signed [33:0] limit_high;
  logic signed [33:0] limit_low;
  logic [31:0]       update_limited;
  logic [7:0][31:0]  integrator;
  logic [7:0][31:0]  servo_error;

  logic [7:0]        dirty;
  logic              flags_dirty;
  logic              start_late_pending;
  logic              ts_lost_pending;
  logic [2:0]        lowest_dirty;
  logic              status_take;

  // gated clocks, one per register that loads on its own condition
  logic [15:0]       setting_load;
  logic [15:0]       setting_clk;
  logic              schedule_load;
  logic              schedule_clk;
  logic              sample_load;
  logic              sample_clk;
  logic              error_load;
  logic              error_clk;
  logic              update;
  logic [7:0]        integrator_load;
  logic [7:0]        integrator_clk;
  logic [7:0]        trim_load;
  logic [7:0]        trim_clk;

  // time base input register
  always_ff @(posedge ts_clk) begin
    if (!ts_rst_n) begin
      time_now <= '0;
    end else begin
      time_now <= ts_time;
    end
  end

  // settings, each clocked only by its own index; arm and disarm hold no register
  for (genvar i = 0; i < 16; i++) begin : g_setting
    assign setting_load[i] = !ts_rst_n | (setting_valid & (setting_index == 4'(i)));

    if (i == int'(SET_ARM) || i == int'(SET_DISARM)) begin : g_command
      assign setting_clk[i] = 1'b0;
    end else begin : g_register
      clock_gate u_clock_gate (
        .clk         (ts_clk),
        .enable      (setting_load[i]),
        .test_enable (scan_en),
        .gated_clk   (setting_clk[i])
      );
    end
  end

  always_ff @(posedge setting_clk[SET_PERIOD_NS]) begin
    if (!ts_rst_n) begin
      period_ns <= PERIOD_NS_RESET;
    end else begin
      period_ns <= setting_data[31:0];
    end
  end

  always_ff @(posedge setting_clk[SET_PERIOD_FRAC]) begin
    if (!ts_rst_n) begin
      period_frac <= PERIOD_FRAC_RESET;
    end else begin
      period_frac <= setting_data[31:0];
    end
  end

  always_ff @(posedge setting_clk[SET_KP]) begin
    if (!ts_rst_n) begin
      kp <= KP_RESET;
    end else begin
      kp <= setting_data[15:0];
    end
  end

  always_ff @(posedge setting_clk[SET_KI]) begin
    if (!ts_rst_n) begin
      ki <= KI_RESET;
    end else begin
      ki <= setting_data[15:0];
    end
  end

  always_ff @(posedge setting_clk[SET_TRIM_LIMIT]) begin
    if (!ts_rst_n) begin
      trim_limit <= TRIM_LIMIT_RESET;
    end else begin
      trim_limit <= setting_data[30:0];
    end
  end

  always_ff @(posedge setting_clk[SET_FSYNC_WIDTH]) begin
    if (!ts_rst_n) begin
      fsync_width <= FSYNC_WIDTH_RESET;
    end else begin
      fsync_width <= setting_data[15:0];
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_offset
    always_ff @(posedge setting_clk[SET_OFFSET + 4'(c)]) begin
      if (!ts_rst_n) begin
        sched_offset[c] <= '0;
      end else begin
        sched_offset[c] <= setting_data[31:0];
      end
    end
  end

  // arming
  assign arm_request    = setting_valid & (setting_index == SET_ARM);
  assign disarm_request = setting_valid & (setting_index == SET_DISARM);
  assign arm_accept     = arm_request & (setting_data > time_now);
  assign arm_reject     = arm_request & ~arm_accept;
  assign any_lost       = armed & (lost != 8'd0);
  assign load           = arm_accept;
  assign start_time     = setting_data;

  always_ff @(posedge ts_clk or negedge ts_rst_n) begin
    if (!ts_rst_n) begin
      armed <= 1'b0;
    end else if (disarm_request || any_lost) begin
      armed <= 1'b0;
    end else if (arm_accept) begin
      armed <= 1'b1;
    end
  end

  // schedule: the latest instant at or before the time base, advanced by the period with its fraction
  assign schedule_next = {schedule_ns, schedule_frac} + {32'd0, period_ns, period_frac};

  assign schedule_load = !ts_rst_n | arm_accept | (armed & (time_now >= schedule_next[95:32]));

  clock_gate u_schedule_clock_gate (
    .clk         (ts_clk),
    .enable      (schedule_load),
    .test_enable (scan_en),
    .gated_clk   (schedule_clk)
  );

  always_ff @(posedge schedule_clk) begin
    if (!ts_rst_n) begin
      schedule_ns   <= '0;
      schedule_frac <= '0;
    end else if (arm_accept) begin
      schedule_ns   <= setting_data;
      schedule_frac <= '0;
    end else begin
      {schedule_ns, schedule_frac} <= schedule_next;
    end
  end

  // error of one timestamp against the schedule, folded into half a period each way
  assign half_period = {33'd0, period_ns[31:1]};

  always_comb begin
    if ($signed(difference) >= $signed(half_period)) begin
      folded = difference - {32'd0, period_ns};
    end else if ($signed(difference) < -$signed(half_period)) begin
      folded = difference + {32'd0, period_ns};
    end else begin
      folded = difference;
    end
  end

  always_comb begin
    if ($signed(folded) > 64'sh0000_0000_7FFF_FFFF) begin
      error_next = 32'h7FFF_FFFF;
    end else if ($signed(folded) < -64'sh0000_0000_8000_0000) begin
      error_next = 32'h8000_0000;
    end else begin
      error_next = folded[31:0];
    end
  end

  // one multiplier, ki then kp; the shift rounds toward minus infinity
  assign gain    = servo_state == SERVO_INTEGRATE ? ki : kp;
  assign product = $signed({1'b0, gain}) * $signed(error);
  assign scaled  = product[48:16];

  assign limit_high     = $signed({3'b000, trim_limit});
  assign limit_low      = -limit_high;
  // the integrator step adds ki's term to the old integrator, the trim step kp's term to the new one
  assign update_sum = $signed({{2{integrator[camera][31]}}, integrator[camera]}) + scaled;

  always_comb begin
    if (update_sum > limit_high) begin
      update_limited = limit_high[31:0];
    end else if (update_sum < limit_low) begin
      update_limited = limit_low[31:0];
    end else begin
      update_limited = update_sum[31:0];
    end
  end

  assign stamp_ready = servo_state == SERVO_IDLE;

  // shared update, one camera at a time; an arm, a disarm or a loss abandons an update in progress
  always_ff @(posedge ts_clk) begin
    if (!ts_rst_n) begin
      servo_state <= SERVO_IDLE;
    end else if (servo_state != SERVO_IDLE && (!armed || arm_request || disarm_request)) begin
      servo_state <= SERVO_IDLE;
    end else begin
      case (servo_state)
        SERVO_IDLE: begin
          if (stamp_valid && armed) begin
            servo_state <= SERVO_FOLD;
          end
        end
        SERVO_FOLD: begin
          servo_state <= SERVO_INTEGRATE;
        end
        SERVO_INTEGRATE: begin
          servo_state <= SERVO_TRIM;
        end
        SERVO_TRIM: begin
          servo_state <= SERVO_IDLE;
        end
        default: begin
          servo_state <= SERVO_IDLE;
        end
      endcase
    end
  end

  // timestamp taken in idle
  assign sample_load = !ts_rst_n | ((servo_state == SERVO_IDLE) & stamp_valid & armed);

  clock_gate u_sample_clock_gate (
    .clk         (ts_clk),
    .enable      (sample_load),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (!ts_rst_n) begin
      camera     <= '0;
      difference <= '0;
    end else begin
      camera     <= stamp_camera;
      difference <= stamp_value - {{32{sched_offset[stamp_camera][31]}}, sched_offset[stamp_camera]} - schedule_ns;
    end
  end

  // folded error, unless the update is abandoned
  assign update     = armed & !arm_request & !disarm_request;
  assign error_load = !ts_rst_n | ((servo_state == SERVO_FOLD) & update);

  clock_gate u_error_clock_gate (
    .clk         (ts_clk),
    .enable      (error_load),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!ts_rst_n) begin
      error <= '0;
    end else begin
      error <= error_next;
    end
  end

  // per camera results, cleared by an accepted arm
  for (genvar c = 0; c < 8; c++) begin : g_camera
    assign integrator_load[c] = !ts_rst_n | arm_accept | (update & (servo_state == SERVO_INTEGRATE) & (camera == 3'(c)));
    assign trim_load[c]       = !ts_rst_n | arm_accept | (update & (servo_state == SERVO_TRIM) & (camera == 3'(c)));

    clock_gate u_integrator_clock_gate (
      .clk         (ts_clk),
      .enable      (integrator_load[c]),
      .test_enable (scan_en),
      .gated_clk   (integrator_clk[c])
    );

    clock_gate u_trim_clock_gate (
      .clk         (ts_clk),
      .enable      (trim_load[c]),
      .test_enable (scan_en),
      .gated_clk   (trim_clk[c])
    );

    always_ff @(posedge integrator_clk[c]) begin
      if (!ts_rst_n || arm_accept) begin
        integrator[c] <= '0;
      end else begin
        integrator[c] <= update_limited;
      end
    end

    always_ff @(posedge trim_clk[c]) begin
      if (!ts_rst_n || arm_accept) begin
        trim[c]        <= '0;
        servo_error[c] <= '0;
      end else begin
        trim[c]        <= update_limited;
        servo_error[c] <= error;
      end
    end
  end

  // status to the register file: a camera whose values changed, or a change of arming or an event
  always_comb begin
    lowest_dirty = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (dirty[c]) begin
        lowest_dirty = 3'(c);
      end
    end
  end

  assign status_valid        = (dirty != 8'd0) | flags_dirty;
  assign status_camera_valid = dirty != 8'd0;
  assign status_camera       = lowest_dirty;
  assign status_trim         = trim[lowest_dirty];
  assign status_error        = servo_error[lowest_dirty];
  assign status_armed        = armed;
  assign status_start_late   = start_late_pending;
  assign status_ts_lost      = ts_lost_pending;
  assign status_take         = status_valid & status_ready;

  // after a link reset every camera's values are sent again
  always_ff @(posedge ts_clk) begin
    if (!ts_rst_n || !link_rst_n) begin
      dirty       <= '1;
      flags_dirty <= 1'b1;
    end else begin
      if (status_take && status_camera_valid) begin
        dirty[lowest_dirty] <= 1'b0;
      end
      if (status_take) begin
        flags_dirty <= 1'b0;
      end
      if (arm_accept) begin
        dirty <= '1;
      end else if (servo_state == SERVO_TRIM && armed && !arm_request && !disarm_request) begin
        dirty[camera] <= 1'b1;
      end
      if (arm_request || disarm_request || any_lost) begin
        flags_dirty <= 1'b1;
      end
    end
  end

  always_ff @(posedge ts_clk) begin
    if (!ts_rst_n) begin
      start_late_pending <= 1'b0;
      ts_lost_pending    <= 1'b0;
    end else begin
      if (status_take) begin
        start_late_pending <= 1'b0;
        ts_lost_pending    <= 1'b0;
      end
      if (arm_reject) begin
        start_late_pending <= 1'b1;
      end
      if (any_lost) begin
        ts_lost_pending <= 1'b1;
      end
    end
  end

endmodule
