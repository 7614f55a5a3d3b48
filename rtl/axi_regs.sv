module axi_regs
  import ca_pkg::*;
(
  input  logic              axi_clk,
  input  logic              axi_rst_n,
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              axi_phase,
  input  logic              scan_en,

  input  logic [12:0]       axi_awaddr,
  input  logic              axi_awvalid,
  output logic              axi_awready,
  input  logic [31:0]       axi_wdata,
  input  logic [3:0]        axi_wstrb,
  input  logic              axi_wvalid,
  output logic              axi_wready,
  output logic [1:0]        axi_bresp,
  output logic              axi_bvalid,
  input  logic              axi_bready,
  input  logic [12:0]       axi_araddr,
  input  logic              axi_arvalid,
  output logic              axi_arready,
  output logic [31:0]       axi_rdata,
  output logic [1:0]        axi_rresp,
  output logic              axi_rvalid,
  input  logic              axi_rready,
  output logic              axi_irq,

  output logic              mode_request,
  input  logic              mode_now,
  input  logic              switching,

  output logic              cfg_run,
  output logic [7:0]        cfg_cam_en,
  output logic [10:0]       cfg_frame_height,
  output logic [15:0]       cfg_line_delay,
  output logic [23:0]       cfg_row_timeout,
  input  logic              merger_busy,

  input  logic [7:0]        ev_len_err,
  input  logic [7:0]        ev_par_err,
  input  logic [7:0]        ev_frame_start,
  input  logic [7:0]        ev_height_err,
  input  logic [7:0]        ev_timeout,
  input  logic [7:0]        ev_store_done,
  input  logic [7:0][63:0]  ts_value,
  input  logic [7:0]        store_bank,

  output logic              store_rd_req,
  output logic [8:0]        store_rd_addr,
  input  logic              store_rd_done,
  input  logic [63:0]       store_rd_data,

  input  logic              link_rst_n,
  output logic              setting_valid,
  output logic [3:0]        setting_index,
  output logic [63:0]       setting_data,
  input  logic              setting_ready,

  input  logic              status_valid,
  input  logic              status_camera_valid,
  input  logic [2:0]        status_camera,
  input  logic [31:0]       status_trim,
  input  logic [31:0]       status_error,
  input  logic              status_armed,
  input  logic              status_start_late,
  input  logic              status_ts_lost,
  input  logic              ts_running
);

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_DECODE,
    READ_WAIT,
    READ_SELECT,
    READ_STORE,
    READ_RESPONSE
  } read_state_t;

  // registers
  logic              ctrl_run;
  logic              ctrl_mode;
  logic [7:0]        ctrl_cam_en;
  logic [10:0]       frame_height;
  logic [15:0]       line_delay;
  logic [23:0]       row_timeout;
  logic [1:0]        irq_axi;
  logic [6:0]        irq_enable;
  logic [31:0]       period_ns;
  logic [31:0]       period_frac;
  logic [15:0]       kp;
  logic [15:0]       ki;
  logic [30:0]       trim_limit;
  logic [15:0]       fsync_width;
  logic [31:0]       start_lo;
  logic [31:0]       start_hi;
  logic [7:0][31:0]  sched_offset;
  logic [7:0][31:0]  ts_high;
  logic [7:0][31:0]  trim;
  logic [7:0][31:0]  servo_error;
  logic              armed;
  logic              ts_running_before;
  logic              ts_reset_start;

  // write channel
  logic              aw_held;
  logic              w_held;
  logic [10:0]       write_word;
  logic [31:0]       write_data;
  logic [3:0]        write_strobe;
  logic              aw_take;
  logic              w_take;
  logic              write_done;
  logic              write_pending;
  logic              write_fire;
  logic              write_stall;
  logic              write_any;
  logic              write_data_clk;

  // write decode
  logic              write_low;
  logic              write_camera;
  logic              write_health;
  logic [2:0]        write_camera_index;
  logic [2:0]        write_health_index;
  logic              write_setting;
  logic [3:0]        write_setting_index;
  logic [63:0]       write_setting_data;
  logic              write_clear;
  logic [2:0]        write_clear_kind;
  logic [2:0]        write_clear_camera;
  logic              write_register;
  logic              write_ctrl;
  logic              write_frame_height;
  logic              write_line_delay;
  logic              write_row_timeout;
  logic              write_irq_enable;
  logic              write_period_ns;
  logic              write_period_frac;
  logic              write_kp;
  logic              write_ki;
  logic              write_trim_limit;
  logic              write_fsync_width;
  logic              write_start_lo;
  logic              write_start_hi;
  logic              write_offset;

  // configuration clocks
  logic              ctrl_clk;
  logic              frame_height_clk;
  logic              line_delay_clk;
  logic              row_timeout_clk;
  logic              period_ns_clk;
  logic              period_frac_clk;
  logic              kp_clk;
  logic              ki_clk;
  logic              trim_limit_clk;
  logic              fsync_width_clk;
  logic              start_lo_clk;
  logic              start_hi_clk;

  // core strobes
  logic              clear_valid;
  logic [2:0]        clear_kind;
  logic [2:0]        clear_camera;
  logic [4:0]        clear_irq;

  // settings resend
  logic              resend_active;
  logic [3:0]        resend_index;
  logic [63:0]       resend_data;

  // read channel
  read_state_t       read_state;
  logic [10:0]       read_word;
  logic              read_low;
  logic              read_camera;
  logic              read_health;
  logic              read_store;
  logic [2:0]        read_camera_index;
  logic [2:0]        read_health_index;
  logic [31:0]       axi_read_word;
  logic [31:0]       axi_read_next;
  logic [31:0]       core_read_word;
  logic [31:0]       core_read_high;
  logic              read_ts_low;
  logic              read_take_store;
  logic              axi_read_word_clk;
  logic              axi_rdata_clk;

  // core side
  logic [7:0][15:0]  len_err_count;
  logic [7:0][15:0]  par_err_count;
  logic [7:0][15:0]  frame_count;
  logic [7:0][15:0]  height_err_count;
  logic [7:0][15:0]  timeout_count;
  logic [4:0]        irq_core;
  logic [63:0]       camera_ts;
  logic [15:0]       camera_len_err;
  logic [15:0]       camera_par_err;
  logic [15:0]       camera_frame;
  logic [15:0]       health_height_err;
  logic [15:0]       health_timeout;
  logic              core_merger_busy;
  logic [7:0]        core_store_bank;
  logic [4:0]        core_irq_copy;
  logic [6:0]        irq_status;
  logic              core_select_clk;
  logic              core_read_clk;
  logic              core_status_clk;

  // configuration outputs
  assign mode_request     = ctrl_mode;
  assign cfg_run          = ctrl_run;
  assign cfg_cam_en       = ctrl_cam_en;
  assign cfg_frame_height = frame_height;
  assign cfg_line_delay   = line_delay;
  assign cfg_row_timeout  = row_timeout;

  // write address and data, each taken once and held until the response
  assign aw_take    = axi_awready & axi_awvalid;
  assign w_take     = axi_wready & axi_wvalid;
  assign write_done = axi_bvalid & axi_bready;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_bvalid  <= 1'b0;
    end else begin
      axi_awready <= ~((aw_held | aw_take) & ~write_done);
      axi_wready  <= ~((w_held | w_take) & ~write_done);
      if (write_fire) begin
        axi_bvalid <= 1'b1;
      end else if (write_done) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  assign axi_bresp = 2'b00;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_held      <= 1'b0;
      w_held       <= 1'b0;
      write_word      <= '0;
      write_data[1:0] <= '0;
      write_strobe    <= '0;
    end else begin
      aw_held <= (aw_held | aw_take) & ~write_done;
      w_held  <= (w_held | w_take) & ~write_done;
      if (aw_take) begin
        write_word <= axi_awaddr[12:2];
      end
      if (w_take) begin
        write_data[1:0] <= axi_wdata[1:0];
        write_strobe    <= axi_wstrb;
      end
    end
  end

  // The address, the byte strobes and data bits 1:0 feed the gate enables below, so they stay on the
  // ungated clock.
  clock_gate u_write_data_gate (
    .clk         (axi_clk),
    .enable      (w_take | !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    if (!axi_rst_n) begin
      write_data[31:2] <= '0;
    end else begin
      write_data[31:2] <= axi_wdata[31:2];
    end
  end

  // write decode
  assign write_low          = write_word[10:6] == 5'b00000;
  assign write_camera       = write_word[10:6] == 5'b00001;
  assign write_health       = write_word[10:5] == 6'b000100;
  assign write_camera_index = write_word[5:3];
  assign write_health_index = write_word[4:2];
  assign write_any          = write_strobe != 4'b0000;

  always_comb begin
    write_setting       = 1'b0;
    write_setting_index = SET_PERIOD_NS;
    write_setting_data  = {32'd0, write_data};
    write_clear         = 1'b0;
    write_clear_kind    = KIND_IRQ;
    write_clear_camera  = write_camera_index;
    if (write_low) begin
      case ({write_word[5:0], 2'b00})
        REG_IRQ_STATUS[7:0]: begin
          write_clear = write_data[4:0] != 5'd0;
        end
        REG_PERIOD_NS[7:0]: begin
          write_setting = 1'b1;
        end
        REG_PERIOD_FRAC[7:0]: begin
          write_setting       = 1'b1;
          write_setting_index = SET_PERIOD_FRAC;
        end
        REG_KP[7:0]: begin
          write_setting       = 1'b1;
          write_setting_index = SET_KP;
          write_setting_data  = {48'd0, write_data[15:0]};
        end
        REG_KI[7:0]: begin
          write_setting       = 1'b1;
          write_setting_index = SET_KI;
          write_setting_data  = {48'd0, write_data[15:0]};
        end
        REG_TRIM_LIMIT[7:0]: begin
          write_setting       = 1'b1;
          write_setting_index = SET_TRIM_LIMIT;
          write_setting_data  = {33'd0, write_data[30:0]};
        end
        REG_FSYNC_WIDTH[7:0]: begin
          write_setting       = 1'b1;
          write_setting_index = SET_FSYNC_WIDTH;
          write_setting_data  = {48'd0, write_data[15:0]};
        end
        REG_SERVO_CTRL[7:0]: begin
          write_setting       = write_data[1:0] != 2'b00;
          write_setting_index = write_data[1] ? SET_DISARM : SET_ARM;
          write_setting_data  = {start_hi, start_lo};
        end
        default: begin
        end
      endcase
    end else if (write_camera) begin
      case ({write_word[2:0], 2'b00})
        CAM_LEN_ERR: begin
          write_clear      = 1'b1;
          write_clear_kind = KIND_LEN_ERR;
        end
        CAM_PAR_ERR: begin
          write_clear      = 1'b1;
          write_clear_kind = KIND_PAR_ERR;
        end
        CAM_FRAME_CNT: begin
          write_clear      = 1'b1;
          write_clear_kind = KIND_FRAME_CNT;
        end
        CAM_SCHED_OFFSET: begin
          write_setting       = 1'b1;
          write_setting_index = {1'b1, write_camera_index};
        end
        default: begin
        end
      endcase
    end else if (write_health) begin
      write_clear        = {write_word[1:0], 2'b00} == CAM_HEIGHT_ERR || {write_word[1:0], 2'b00} == CAM_TIMEOUT_CNT;
      write_clear_kind   = {write_word[1:0], 2'b00} == CAM_TIMEOUT_CNT ? KIND_TIMEOUT : KIND_HEIGHT_ERR;
      write_clear_camera = write_health_index;
    end
  end

  // a setting write waits until the time base link can take its message, so settings arrive in order.
  // While the link is in reset the write goes ahead without a message, because the resend after the
  // release carries the new value (an arm or disarm is dropped).
  assign write_pending = aw_held & w_held & ~axi_bvalid;
  assign write_stall   = write_any & write_setting & link_rst_n & (~setting_ready | resend_active);
  assign write_fire    = write_pending & ~write_stall;

  // register write strobes
  assign write_register     = write_fire & write_any & write_low;
  assign write_ctrl         = write_register & write_word[5:0] == REG_CTRL[7:2];
  assign write_frame_height = write_register & write_word[5:0] == REG_FRAME_HEIGHT[7:2];
  assign write_line_delay   = write_register & write_word[5:0] == REG_LINE_DELAY[7:2];
  assign write_row_timeout  = write_register & write_word[5:0] == REG_ROW_TIMEOUT[7:2];
  assign write_irq_enable   = write_register & write_word[5:0] == REG_IRQ_ENABLE[7:2];
  assign write_period_ns    = write_register & write_word[5:0] == REG_PERIOD_NS[7:2];
  assign write_period_frac  = write_register & write_word[5:0] == REG_PERIOD_FRAC[7:2];
  assign write_kp           = write_register & write_word[5:0] == REG_KP[7:2];
  assign write_ki           = write_register & write_word[5:0] == REG_KI[7:2];
  assign write_trim_limit   = write_register & write_word[5:0] == REG_TRIM_LIMIT[7:2];
  assign write_fsync_width  = write_register & write_word[5:0] == REG_FSYNC_WIDTH[7:2];
  assign write_start_lo     = write_register & write_word[5:0] == REG_START_LO[7:2];
  assign write_start_hi     = write_register & write_word[5:0] == REG_START_HI[7:2];
  assign write_offset       = write_fire & write_any & write_camera & {write_word[2:0], 2'b00} == CAM_SCHED_OFFSET;

  // mode bit and interrupt enable
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      ctrl_mode <= 1'b0;
    end else if (write_ctrl) begin
      ctrl_mode <= write_data[1];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      irq_enable <= '0;
    end else if (write_irq_enable) begin
      irq_enable <= write_data[6:0];
    end
  end

  // configuration registers, one clock gate each
  clock_gate u_ctrl_gate (
    .clk         (axi_clk),
    .enable      (write_ctrl | !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!axi_rst_n) begin
      ctrl_run    <= 1'b0;
      ctrl_cam_en <= '0;
    end else begin
      ctrl_run    <= write_data[0];
      ctrl_cam_en <= write_data[15:8];
    end
  end

  clock_gate u_frame_height_gate (
    .clk         (axi_clk),
    .enable      (write_frame_height | !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (frame_height_clk)
  );

  always_ff @(posedge frame_height_clk) begin
    if (!axi_rst_n) begin
      frame_height <= FRAME_HEIGHT_RESET;
    end else begin
      frame_height <= write_data[10:0];
    end
  end

  clock_gate u_line_delay_gate (
    .clk         (axi_clk),
    .enable      (write_line_delay | !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_delay_clk)
  );

  always_ff @(posedge line_delay_clk) begin
    if (!axi_rst_n) begin
      line_delay <= '0;
    end else begin
      line_delay <= write_data[15:0];
    end
  end

  clock_gate u_row_timeout_gate (
    .clk         (axi_clk),
    .enable      (write_row_timeout | !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_timeout_clk)
  );

  always_ff @(posedge row_timeout_clk) begin
    if (!axi_rst_n) begin
      row_timeout <= ROW_TIMEOUT_RESET;
    end else begin
      row_timeout <= write_data[23:0];
    end
  end

  clock_gate u_period_ns_gate (
    .clk         (axi_clk),
    .enable      (write_period_ns | !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (period_ns_clk)
  );

  always_ff @(posedge period_ns_clk) begin
    if (!axi_rst_n) begin
      period_ns <= PERIOD_NS_RESET;
    end else begin
      period_ns <= write_data;
    end
  end

  clock_gate u_period_frac_gate (
    .clk         (axi_clk),
    .enable      (write_period_frac | !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (period_frac_clk)
  );

  always_ff @(posedge period_frac_clk) begin
    if (!axi_rst_n) begin
      period_frac <= PERIOD_FRAC_RESET;
    end else begin
      period_frac <= write_data;
    end
  end

  clock_gate u_kp_gate (
    .clk         (axi_clk),
    .enable      (write_kp | !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (kp_clk)
  );

  always_ff @(posedge kp_clk) begin
    if (!axi_rst_n) begin
      kp <= KP_RESET;
    end else begin
      kp <= write_data[15:0];
    end
  end

  clock_gate u_ki_gate (
    .clk         (axi_clk),
    .enable      (write_ki | !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (ki_clk)
  );

  always_ff @(posedge ki_clk) begin
    if (!axi_rst_n) begin
      ki <= KI_RESET;
    end else begin
      ki <= write_data[15:0];
    end
  end

  clock_gate u_trim_limit_gate (
    .clk         (axi_clk),
    .enable      (write_trim_limit | !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (trim_limit_clk)
  );

  always_ff @(posedge trim_limit_clk) begin
    if (!axi_rst_n) begin
      trim_limit <= TRIM_LIMIT_RESET;
    end else begin
      trim_limit <= write_data[30:0];
    end
  end

  clock_gate u_fsync_width_gate (
    .clk         (axi_clk),
    .enable      (write_fsync_width | !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (fsync_width_clk)
  );

  always_ff @(posedge fsync_width_clk) begin
    if (!axi_rst_n) begin
      fsync_width <= FSYNC_WIDTH_RESET;
    end else begin
      fsync_width <= write_data[15:0];
    end
  end

  clock_gate u_start_lo_gate (
    .clk         (axi_clk),
    .enable      (write_start_lo | !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (start_lo_clk)
  );

  always_ff @(posedge start_lo_clk) begin
    if (!axi_rst_n) begin
      start_lo <= '0;
    end else begin
      start_lo <= write_data;
    end
  end

  clock_gate u_start_hi_gate (
    .clk         (axi_clk),
    .enable      (write_start_hi | !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (start_hi_clk)
  );

  always_ff @(posedge start_hi_clk) begin
    if (!axi_rst_n) begin
      start_hi <= '0;
    end else begin
      start_hi <= write_data;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_offset
    logic offset_clk;

    clock_gate u_offset_gate (
      .clk         (axi_clk),
      .enable      ((write_offset & write_camera_index == c) | !axi_rst_n),
      .test_enable (scan_en),
      .gated_clk   (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
      if (!axi_rst_n) begin
        sched_offset[c] <= '0;
      end else begin
        sched_offset[c] <= write_data;
      end
    end
  end

  // clears for the core_clk counters and interrupt bits
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      clear_valid  <= 1'b0;
      clear_kind   <= KIND_IRQ;
      clear_camera <= '0;
      clear_irq    <= '0;
    end else begin
      clear_valid  <= write_fire & write_any & write_clear;
      clear_kind   <= write_clear_kind;
      clear_camera <= write_clear_camera;
      clear_irq    <= write_data[4:0];
    end
  end

  // settings to the time base: every write in order, and all of them again after a link reset
  always_comb begin
    case (resend_index)
      SET_PERIOD_NS: begin
        resend_data = {32'd0, period_ns};
      end
      SET_PERIOD_FRAC: begin
        resend_data = {32'd0, period_frac};
      end
      SET_KP: begin
        resend_data = {48'd0, kp};
      end
      SET_KI: begin
        resend_data = {48'd0, ki};
      end
      SET_TRIM_LIMIT: begin
        resend_data = {33'd0, trim_limit};
      end
      SET_FSYNC_WIDTH: begin
        resend_data = {48'd0, fsync_width};
      end
      default: begin
        resend_data = {32'd0, sched_offset[resend_index[2:0]]};
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!link_rst_n) begin
      resend_active <= 1'b1;
      resend_index  <= SET_PERIOD_NS;
    end else if (resend_active && setting_ready) begin
      if (resend_index == 4'd15) begin
        resend_active <= 1'b0;
      end else if (resend_index == SET_FSYNC_WIDTH) begin
        resend_index <= SET_OFFSET;
      end else begin
        resend_index <= resend_index + 4'd1;
      end
    end
  end

  always_comb begin
    if (resend_active) begin
      setting_valid = setting_ready;
      setting_index = resend_index;
      setting_data  = resend_data;
    end else begin
      setting_valid = write_fire & write_any & write_setting & link_rst_n;
      setting_index = write_setting_index;
      setting_data  = write_setting_data;
    end
  end

  // a time base reset that starts while this side runs raises ts_lost; a reset of both sides does not
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      ts_running_before <= 1'b0;
    end else begin
      ts_running_before <= ts_running;
    end
  end

  assign ts_reset_start = ts_running_before & ~ts_running;

  // status from the time base
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n || !ts_running) begin
      armed <= 1'b0;
    end else if (status_valid) begin
      armed <= status_armed;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_status
    logic status_clk;

    clock_gate u_status_gate (
      .clk         (axi_clk),
      .enable      ((status_valid & status_camera_valid & status_camera == c) | !axi_rst_n | !ts_running),
      .test_enable (scan_en),
      .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
      if (!axi_rst_n || !ts_running) begin
        trim[c]        <= '0;
        servo_error[c] <= '0;
      end else begin
        trim[c]        <= status_trim;
        servo_error[c] <= status_error;
      end
    end
  end

  // interrupt bits kept in axi_clk: ts_lost and start_late
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      irq_axi <= '0;
    end else begin
      if (ts_reset_start || (status_valid && status_ts_lost)) begin
        irq_axi[0] <= 1'b1;
      end else if (write_fire && write_any && write_low && write_word[5:0] == REG_IRQ_STATUS[7:2] && write_data[IRQ_TS_LOST]) begin
        irq_axi[0] <= 1'b0;
      end
      if (status_valid && status_start_late) begin
        irq_axi[1] <= 1'b1;
      end else if (write_fire && write_any && write_low && write_word[5:0] == REG_IRQ_STATUS[7:2] && write_data[IRQ_START_LATE]) begin
        irq_axi[1] <= 1'b0;
      end
    end
  end

  assign irq_status = {irq_axi, core_irq_copy};

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_irq <= 1'b0;
    end else begin
      axi_irq <= |(irq_status & irq_enable);
    end
  end

  // core_clk counters
  event_counters u_event_counters (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .axi_phase        (axi_phase),
    .scan_en          (scan_en),
    .ev_len_err       (ev_len_err),
    .ev_par_err       (ev_par_err),
    .ev_frame_start   (ev_frame_start),
    .ev_height_err    (ev_height_err),
    .ev_timeout       (ev_timeout),
    .ev_store_done    (ev_store_done),
    .clear_valid      (clear_valid),
    .clear_kind       (clear_kind),
    .clear_camera     (clear_camera),
    .clear_irq        (clear_irq),
    .len_err_count    (len_err_count),
    .par_err_count    (par_err_count),
    .frame_count      (frame_count),
    .height_err_count (height_err_count),
    .timeout_count    (timeout_count),
    .irq_core         (irq_core)
  );

  // read address and decode
  assign read_low          = read_word[10:6] == 5'b00000;
  assign read_camera       = read_word[10:6] == 5'b00001;
  assign read_health       = read_word[10:5] == 6'b000100;
  assign read_store        = read_word[10];
  assign read_camera_index = read_word[5:3];
  assign read_health_index = read_word[4:2];
  assign read_ts_low       = read_camera & ({read_word[2:0], 2'b00} == CAM_TS_LO);

  // core read, first stage: the camera's values
  // Both core stages are clocked only during a read. The value returned is the one that the first
  // stage takes at the edge that ends READ_WAIT and the second stage at the next edge.
  clock_gate u_core_select_gate (
    .clk         (core_clk),
    .enable      (read_state == READ_WAIT | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (core_select_clk)
  );

  always_ff @(posedge core_select_clk) begin
    if (!core_rst_n) begin
      camera_ts         <= '0;
      camera_len_err    <= '0;
      camera_par_err    <= '0;
      camera_frame      <= '0;
      health_height_err <= '0;
      health_timeout    <= '0;
    end else begin
      camera_ts         <= ts_value[read_camera_index];
      camera_len_err    <= len_err_count[read_camera_index];
      camera_par_err    <= par_err_count[read_camera_index];
      camera_frame      <= frame_count[read_camera_index];
      health_height_err <= height_err_count[read_health_index];
      health_timeout    <= timeout_count[read_health_index];
    end
  end

  // Registers that axi_clk reads load only at core_clk edges where axi_clk falls. At a shared
  // rising edge the simulation and the built clock tree would give the axi side different values.
  clock_gate u_core_status_gate (
    .clk         (core_clk),
    .enable      (axi_phase | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (core_status_clk)
  );

  always_ff @(posedge core_status_clk) begin
    if (!core_rst_n) begin
      core_merger_busy <= 1'b0;
      core_store_bank  <= '0;
      core_irq_copy    <= '0;
    end else begin
      core_merger_busy <= merger_busy;
      core_store_bank  <= store_bank;
      core_irq_copy    <= irq_core;
    end
  end

  // core read, second stage: the register
  clock_gate u_core_read_gate (
    .clk         (core_clk),
    .enable      ((axi_phase & read_state == READ_SELECT) | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (core_read_clk)
  );

  always_ff @(posedge core_read_clk) begin
    if (!core_rst_n) begin
      core_read_word <= '0;
      core_read_high <= '0;
    end else begin
      core_read_word <= '0;
      core_read_high <= camera_ts[63:32];
      if (read_camera) begin
        case ({read_word[2:0], 2'b00})
          CAM_TS_LO: begin
            core_read_word <= camera_ts[31:0];
          end
          CAM_LEN_ERR: begin
            core_read_word <= {16'd0, camera_len_err};
          end
          CAM_PAR_ERR: begin
            core_read_word <= {16'd0, camera_par_err};
          end
          CAM_FRAME_CNT: begin
            core_read_word <= {16'd0, camera_frame};
          end
          default: begin
          end
        endcase
      end else if (read_health) begin
        case ({read_word[1:0], 2'b00})
          CAM_HEIGHT_ERR: begin
            core_read_word <= {16'd0, health_height_err};
          end
          CAM_TIMEOUT_CNT: begin
            core_read_word <= {16'd0, health_timeout};
          end
          default: begin
          end
        endcase
      end
    end
  end

  // axi read word
  always_comb begin
    axi_read_next = '0;
    if (read_low) begin
      case ({read_word[5:0], 2'b00})
        REG_ID[7:0]: begin
          axi_read_next = ID_VALUE;
        end
        REG_CTRL[7:0]: begin
          axi_read_next = {16'd0, ctrl_cam_en, 6'd0, ctrl_mode, ctrl_run};
        end
        REG_STATUS[7:0]: begin
          axi_read_next = {28'd0, armed, core_merger_busy, switching, mode_now};
        end
        REG_FRAME_HEIGHT[7:0]: begin
          axi_read_next = {21'd0, frame_height};
        end
        REG_LINE_DELAY[7:0]: begin
          axi_read_next = {16'd0, line_delay};
        end
        REG_ROW_TIMEOUT[7:0]: begin
          axi_read_next = {8'd0, row_timeout};
        end
        REG_IRQ_STATUS[7:0]: begin
          axi_read_next = {25'd0, irq_status};
        end
        REG_IRQ_ENABLE[7:0]: begin
          axi_read_next = {25'd0, irq_enable};
        end
        REG_STORE_STATUS[7:0]: begin
          axi_read_next = {24'd0, core_store_bank};
        end
        REG_PERIOD_NS[7:0]: begin
          axi_read_next = period_ns;
        end
        REG_PERIOD_FRAC[7:0]: begin
          axi_read_next = period_frac;
        end
        REG_KP[7:0]: begin
          axi_read_next = {16'd0, kp};
        end
        REG_KI[7:0]: begin
          axi_read_next = {16'd0, ki};
        end
        REG_TRIM_LIMIT[7:0]: begin
          axi_read_next = {1'b0, trim_limit};
        end
        REG_FSYNC_WIDTH[7:0]: begin
          axi_read_next = {16'd0, fsync_width};
        end
        REG_START_LO[7:0]: begin
          axi_read_next = start_lo;
        end
        REG_START_HI[7:0]: begin
          axi_read_next = start_hi;
        end
        default: begin
        end
      endcase
    end else if (read_camera) begin
      case ({read_word[2:0], 2'b00})
        CAM_TS_HI: begin
          axi_read_next = ts_high[read_camera_index];
        end
        CAM_SCHED_OFFSET: begin
          axi_read_next = sched_offset[read_camera_index];
        end
        CAM_TRIM: begin
          axi_read_next = trim[read_camera_index];
        end
        CAM_SERVO_ERR: begin
          axi_read_next = servo_error[read_camera_index];
        end
        default: begin
        end
      endcase
    end
  end

  // read sequence: the core stages need two axi_clk cycles after the address settles
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b0;
    end else begin
      axi_arready <= (read_state == READ_IDLE && !(axi_arready && axi_arvalid)) ||
                     (read_state == READ_RESPONSE && axi_rready);
      if (read_state == READ_SELECT || read_take_store) begin
        axi_rvalid <= 1'b1;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  assign axi_rresp = 2'b00;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      read_state   <= READ_IDLE;
      read_word    <= '0;
      store_rd_req <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (axi_arready && axi_arvalid) begin
            read_word  <= axi_araddr[12:2];
            read_state <= READ_DECODE;
          end
        end
        READ_DECODE: begin
          read_state <= read_store ? READ_STORE : READ_WAIT;
        end
        READ_WAIT: begin
          read_state <= READ_SELECT;
        end
        READ_SELECT: begin
          read_state <= READ_RESPONSE;
        end
        READ_STORE: begin
          if (!store_rd_req && !store_rd_done) begin
            store_rd_req <= 1'b1;
          end else if (read_take_store) begin
            store_rd_req <= 1'b0;
            read_state   <= READ_RESPONSE;
          end
        end
        READ_RESPONSE: begin
          if (axi_rready) begin
            read_state <= READ_IDLE;
          end
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  assign store_rd_addr = {read_word[9], read_word[8:1]};

  // read data
  assign read_take_store = read_state == READ_STORE & store_rd_req & store_rd_done;

  clock_gate u_axi_read_word_gate (
    .clk         (axi_clk),
    .enable      (read_state == READ_WAIT | !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (axi_read_word_clk)
  );

  always_ff @(posedge axi_read_word_clk) begin
    if (!axi_rst_n) begin
      axi_read_word <= '0;
    end else begin
      axi_read_word <= axi_read_next;
    end
  end

  clock_gate u_axi_rdata_gate (
    .clk         (axi_clk),
    .enable      (read_state == READ_SELECT | read_take_store | !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (axi_rdata_clk)
  );

  always_ff @(posedge axi_rdata_clk) begin
    if (!axi_rst_n) begin
      axi_rdata <= '0;
    end else if (read_take_store) begin
      axi_rdata <= read_word[0] ? store_rd_data[63:32] : store_rd_data[31:0];
    end else begin
      axi_rdata <= axi_read_word | core_read_word;
    end
  end

  // timestamp high words, copied with each TS_LO read
  for (genvar c = 0; c < 8; c++) begin : g_ts_high
    logic ts_high_clk;

    clock_gate u_ts_high_gate (
      .clk         (axi_clk),
      .enable      ((read_state == READ_SELECT & read_ts_low & read_camera_index == c) | !axi_rst_n),
      .test_enable (scan_en),
      .gated_clk   (ts_high_clk)
    );

    always_ff @(posedge ts_high_clk) begin
      if (!axi_rst_n) begin
        ts_high[c] <= '0;
      end else begin
        ts_high[c] <= core_read_high;
      end
    end
  end

endmodule
