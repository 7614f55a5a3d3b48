  // runs selected by +test=NAME

  task automatic start_block(input string what);
    power_up();
    bench_call(CMD_RESET_VALUES, what, 1);
    bench_call(CMD_CLEAR_IRQ, "", 7'h7F);
  endtask

  function automatic realtime ts_to_sim(bit [63:0] when);
    return $realtime + real'(longint'(when - ts_now));
  endfunction

  // schedule instant k after the last arm, as the block computes it
  function automatic bit [63:0] instant(bit [63:0] start, int k);
    bit [95:0] value = {start, 32'd0} + 96'(k) * servo.period();
    return value[95:32];
  endfunction

  task automatic enable_irq(input bit [6:0] bits);
    irq_enable_value = {25'd0, bits};
    write_reg(REG_IRQ_ENABLE, irq_enable_value);
  endtask

  // mode switch, with the time from the accepted write to the first edge of the new clock
  task automatic switch_mode(input bit to_b, input string what);
    bit [31:0] status;
    realtime requested;
    realtime new_period;
    realtime limit;
    realtime took;
    int first_new;
    new_period = to_b ? 1.347 : pll_a_period;
    edge_times.delete();
    record_edges = 1;
    set_ctrl(ctrl_value[0], to_b, ctrl_value[15:8]);
    requested = write_accept_time;
    limit = $realtime + 3000;
    status = '0;
    do read_reg(REG_STATUS, status);
    while ((status[0] != to_b || status[1]) && $realtime < limit);
    record_edges = 0;
    if (status[0] != to_b || status[1]) fail($sformatf("%s: STATUS %08h after the switch", what, status));
    first_new = -1;
    for (int i = 0; i + 8 < edge_times.size(); i++) begin
      bit steady = 1;
      if (edge_times[i] < requested) continue;
      for (int k = 0; k < 8; k++) begin
        realtime step = edge_times[i + k + 1] - edge_times[i + k];
        if (step < new_period - 0.01 || step > new_period + 0.01) steady = 0;
      end
      if (steady) begin
        first_new = i;
        break;
      end
    end
    if (first_new < 0) begin
      fail($sformatf("%s: core clock never settled at %0.3f ns", what, new_period));
    end else begin
      took = edge_times[first_new] - requested;
      note($sformatf("%s: switch to mode %s took %0.3f ns from the accepted write", what, to_b ? "B" : "A", took));
      if (took > 16 * 1.347 + 2 * 2 * 1.347)
        fail($sformatf("%s: switch took %0.3f ns, more than 16 pll_b cycles after the mode bit", what, took));
    end
    core_period = new_period;
  endtask

  // core clock period after a restart, from recorded edges
  task automatic check_core_period(input realtime expected, input string what);
    edge_times.delete();
    record_edges = 1;
    #100;
    record_edges = 0;
    if (edge_times.size() < 20) fail($sformatf("%s: core clock not running", what));
    for (int i = 0; i + 1 < edge_times.size(); i++) begin
      realtime step = edge_times[i + 1] - edge_times[i];
      if (step < expected - 0.01 || step > expected + 0.01) begin
        fail($sformatf("%s: core clock period %0.3f ns, expected %0.3f", what, step, expected));
        break;
      end
    end
  endtask

  // the block must hold every port quiet at the end of a core reset
  task automatic check_ports_in_reset(input string what);
    if (cam_tready !== 8'h00) fail($sformatf("%s: cam_tready %02h during reset", what, cam_tready));
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
      fail($sformatf("%s: AXI ready high during reset", what));
    if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) fail($sformatf("%s: AXI response valid during reset", what));
    if (axi_irq !== 1'b0) fail($sformatf("%s: axi_irq high during reset", what));
    if (isp_tvalid !== 1'b0) fail($sformatf("%s: isp_tvalid high during reset", what));
    if (isp_clk !== 1'b0 || axi_clk_out !== 1'b0) fail($sformatf("%s: isp_clk or axi_clk_out not stopped low during reset", what));
  endtask

  // core reset at its minimum length; optionally presents a read that waits through the release
  task automatic core_reset_pulse(input string what, input bit early_read);
    bit [31:0] data;
    int accepted_at;
    bit accepted;
    axi_lock();
    rst_n = 1'b0;
    in_core_reset = 1;
    model_core_reset();
    model_settings_reset();
    #(RST_MIN - 1.0);
    check_ports_in_reset(what);
    #1.0;
    rst_n = 1'b1;
    waiting_restart = 1;
    axi_restart_pending = 1;
    wait_core_restart();
    if (early_read) begin
      // the read is offered from the first falling edge and must be taken by the 8th cycle
      accepted = 0;
      accepted_at = 0;
      @(negedge axi_clk_out);
      axi_araddr = REG_ID;
      axi_arvalid = 1'b1;
      for (int cycle = 0; cycle < 40; cycle++) begin
        #0.01;
        if (axi_arready === 1'b1) begin
          accepted = 1;
          accepted_at = axi_rises_since_restart + 1;
        end
        @(negedge axi_clk_out);
        if (accepted) break;
      end
      axi_arvalid = 1'b0;
      if (!accepted) fail($sformatf("%s: first read after reset never accepted", what));
      else if (accepted_at > 8) fail($sformatf("%s: first read accepted at axi_clk_out rising edge %0d after restart, later than the 8th", what, accepted_at));
      else note($sformatf("%s: first read accepted at axi_clk_out cycle %0d after the core clock restarted", what, accepted_at));
      axi_rready = 1'b1;
      for (int cycle = 0; cycle < 40; cycle++) begin
        #0.01;
        if (axi_rvalid === 1'b1) begin
          data = axi_rdata;
          @(negedge axi_clk_out);
          break;
        end
        @(negedge axi_clk_out);
      end
      axi_rready = 1'b0;
      if (data != ID_VALUE) fail($sformatf("%s: first read after reset returned %08h", what, data));
    end
    repeat (4) @(posedge isp_clk);
    in_core_reset = 0;
    axi_unlock();
  endtask

  realtime rx_released = 0;

  task automatic rx_reset_pulse(input string what);
    align_to_rx();
    rx_rst_n = 1'b0;
    for (int c = 0; c < NUM_CAMERAS; c++) egress.parsers[c].rx_reset();
    #1;
    if (cam_tready !== 8'h00) fail($sformatf("%s: cam_tready %02h right after rx_rst_n fell", what, cam_tready));
    #(RX_RST_MIN - 1.0);
    if (cam_tready !== 8'h00) fail($sformatf("%s: cam_tready %02h during rx reset", what, cam_tready));
    rx_rst_n = 1'b1;
    rx_released = $realtime;
    while (cam_tready !== 8'hFF && $realtime < rx_released + 200) @(negedge rx_clk);
    if (cam_tready !== 8'hFF) fail($sformatf("%s: cam_tready %02h 200 ns after rx reset", what, cam_tready));
    else note($sformatf("%s: cam_tready back %0.1f ns after rx_rst_n rose", what, $realtime - rx_released));
  endtask

  // the register file is not reset by the time base reset, so a read goes through while it is low
  task automatic ts_reset_pulse(input string what);
    realtime asserted;
    bit [31:0] data;
    align_to_rx();
    ts_rst_n = 1'b0;
    asserted = $realtime;
    servo.ts_reset();
    clear_fsync_expectations();
    irq_model[IRQ_TS_LOST] = 1;
    read_reg(REG_ID, data);
    if (data != ID_VALUE || $realtime > asserted + TS_RST_MIN - 8)
      fail($sformatf("%s: AXI read during ts reset returned %08h after %0.1f ns", what, data, $realtime - asserted));
    #(asserted + TS_RST_MIN - $realtime);
    ts_rst_n = 1'b1;
  endtask

  // all three resets at once, each at its minimum length
  task automatic all_reset_pulse(input string what);
    axi_lock();
    align_to_rx();
    rst_n = 1'b0;
    rx_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    in_core_reset = 1;
    model_core_reset();
    model_settings_reset();
    for (int c = 0; c < NUM_CAMERAS; c++) egress.parsers[c].rx_reset();
    servo.ts_reset();
    clear_fsync_expectations();
    #(RX_RST_MIN);
    rx_rst_n = 1'b1;
    #(RST_MIN - RX_RST_MIN);
    rst_n = 1'b1;
    waiting_restart = 1;
    axi_restart_pending = 1;
    fork
      begin
        #(TS_RST_MIN - RST_MIN);
        ts_rst_n = 1'b1;
      end
    join_none
    wait_core_restart();
    axi_unlock();
  endtask

  // open-loop frames on every camera in mask, starting at a time base instant
  task automatic queue_frame_at(input bit [7:0] mask, input bit [63:0] when, input int lines, input realtime line_gap,
                                input int embedded_beats, input longint error_range);
    for (int c = 0; c < NUM_CAMERAS; c++) begin
      if (mask[c]) begin
        bit [63:0] stamp = when + 64'(longint'(servo.offset[c]) + longint'(random_range(-int'(error_range), int'(error_range))));
        frame_spec spec = queue_frame(c, ts_to_sim(when) + random_range(0, 40), line_gap, lines, stamp);
        spec.embedded_beats = embedded_beats;
      end
    end
  endtask

  task automatic standard_servo_setup(input bit [31:0] period, input int offset_base, input int offset_step);
    set_period(period, random32());
    set_gains(16'(random_range(16'h2000, 16'h6000)), 16'(random_range(16'h0400, 16'h1000)), 31'(random_range(300, 3000)));
    set_fsync_width(16'(random_range(4, 60)));
    for (int c = 0; c < NUM_CAMERAS; c++) set_offset(c, offset_base + offset_step * c);
  endtask

  // servo settings kept across a core reset, which sends the reset values to the time base side
  typedef struct {
    bit [31:0] period_ns;
    bit [31:0] period_frac;
    bit [15:0] kp;
    bit [15:0] ki;
    bit [30:0] trim_limit;
    bit [15:0] fsync_width;
    int offset [NUM_CAMERAS];
  } servo_settings_t;

  function automatic servo_settings_t save_settings();
    servo_settings_t saved;
    saved.period_ns = servo.period_ns;
    saved.period_frac = servo.period_frac;
    saved.kp = servo.kp;
    saved.ki = servo.ki;
    saved.trim_limit = servo.trim_limit;
    saved.fsync_width = servo.fsync_width;
    foreach (saved.offset[c]) saved.offset[c] = servo.offset[c];
    return saved;
  endfunction

  task automatic restore_settings(input servo_settings_t saved);
    set_period(saved.period_ns, saved.period_frac);
    set_gains(saved.kp, saved.ki, saved.trim_limit);
    set_fsync_width(saved.fsync_width);
    for (int c = 0; c < NUM_CAMERAS; c++) set_offset(c, saved.offset[c]);
  endtask

  //--------------------------------------------------------------------------------------------
  task automatic test_workload(input bit mode_b);
    realtime skew [NUM_CAMERAS];
    realtime first;
    int frames = mode_b ? 2 : 3;
    run_limit = mode_b ? 600000 : 450000;
    start_block("after power-up");
    if (mode_b) bench_call(CMD_SWITCH_MODE, "workload_b", 1);
    enable_irq(7'h10);
    set_frame_height(3);
    set_line_delay(16'h0000);
    set_ctrl(1, mode_b, 8'hFF);
    foreach (skew[c]) skew[c] = random_range(0, 300);
    first = $realtime + 500;
    queue_frames(8'hFF, frames, first, 5 * line_time(), line_time(), 3, skew);
    wait_sources_idle(20 * line_time(), "workload");
    wait_frames_out(frames, 5 * line_time(), "workload");
    check_drained("workload");
    bench_call(CMD_COUNTERS, "workload");
    bench_call(CMD_TIMESTAMPS, "workload");
    bench_call(CMD_STORE, "workload", random_range(0, 7));
    bench_call(CMD_IRQ, "workload");
    bench_call(CMD_IRQ_LINE, "workload");
    expect_reg(REG_STATUS, {31'd0, mode_b}, "workload: STATUS", 32'h7);
    report_figure();
  endtask

  //--------------------------------------------------------------------------------------------
  task automatic test_backpressure();
    int delay_of [NUM_CAMERAS];
    bit [15:0] delays;
    realtime skew [NUM_CAMERAS];
    run_limit = 500000;
    start_block("after power-up");
    for (int c = 0; c < NUM_CAMERAS; c++) delay_of[c] = c % 4;
    for (int c = NUM_CAMERAS - 1; c > 0; c--) begin
      int other = random_range(0, c);
      int value = delay_of[c];
      delay_of[c] = delay_of[other];
      delay_of[other] = value;
    end
    delays = '0;
    for (int c = 0; c < NUM_CAMERAS; c++) delays[2*c +: 2] = 2'(delay_of[c]);
    note($sformatf("line delays %04h", delays));
    ready_random = 1;
    ready_high_min = 1;
    ready_high_max = random_range(4, 30);
    ready_low_min = 1;
    ready_low_max = random_range(4, 24);
    axi_random = 1;
    set_frame_height(4);
    set_line_delay(delays);
    set_ctrl(1, 0, 8'hFF);
    foreach (skew[c]) skew[c] = random_range(0, 2000);
    queue_frames(8'hFF, 2, $realtime + 500, 0, 0, 4, skew);
    #20000;
    expect_reg(REG_STATUS, 32'h4, "backpressure: STATUS.merger_busy", 32'h4);
    wait_sources_idle(400000, "backpressure");
    wait_frames_out(2, 100000, "backpressure");
    check_drained("backpressure");
    ready_random = 0;
    bench_call(CMD_COUNTERS, "backpressure");
    bench_call(CMD_TIMESTAMPS, "backpressure");
    bench_call(CMD_IRQ, "backpressure");
    expect_reg(REG_STATUS, 32'h0, "backpressure: STATUS.merger_busy", 32'h4);
  endtask

  //--------------------------------------------------------------------------------------------
  // one frame of every camera, triggered by FSYNC, with exposure times that differ per camera
  task automatic window_part(input string what, input bit [15:0] delays, input int lead_cycles [NUM_CAMERAS],
                             input bit [7:0] stall_expected);
    bit [63:0] start;
    realtime give_up;
    int frames_before;
    set_line_delay(delays);
    for (int c = 0; c < NUM_CAMERAS; c++) begin
      exposure[c] = 200 + 450 * c;
      stamp_bias[c] = 0;
      set_offset(c, 3000 - int'(exposure[c]) - int'(lead_cycles[c] * core_period));
    end
    closed_lines = 4;
    closed_line_time = line_time();
    closed_embedded_beats = LINE_BEATS;
    frames_before = frames_out();
    for (int c = 0; c < NUM_CAMERAS; c++) fsync_pulses[c] = 0;
    start = ts_now + 64'd9500;
    arm_servo(start);
    closed_loop = 8'hFF;
    tready_fell = '0;
    tready_watch = 8'hFF;
    give_up = $realtime + 200000;
    while ($realtime < give_up) begin
      bit all_fired = 1;
      for (int c = 0; c < NUM_CAMERAS; c++) if (fsync_pulses[c] == 0) all_fired = 0;
      if (all_fired) break;
      #200;
    end
    for (int c = 0; c < NUM_CAMERAS; c++) if (fsync_pulses[c] == 0) fail($sformatf("%s: no FSYNC on camera %0d", what, c));
    closed_loop = '0;
    wait_sources_idle(8 * line_time(), what);
    tready_watch = '0;
    disarm_servo();
    wait_frames_out(frames_before + 1, 3 * line_time(), what);
    for (int c = 0; c < NUM_CAMERAS; c++) begin
      if (stall_expected[c] && !tready_fell[c]) fail($sformatf("%s: camera %0d was expected to stall and never did", what, c));
      if (!stall_expected[c] && tready_fell[c]) fail($sformatf("%s: cam_tready[%0d] fell inside the arrival window", what, c));
    end
    note($sformatf("%s: cam_tready fell on %02h", what, tready_fell));
  endtask

  task automatic test_delays_window();
    int lead [NUM_CAMERAS];
    run_limit = 700000;
    start_block("after power-up");
    set_period(32'(int'(6 * line_time())), random32());
    set_fsync_width(16'd50);
    set_frame_height(4);
    set_ctrl(1, 0, 8'hFF);

    // mixed delays with small leads, and camera 2 at delay 2 leading by 2,800 cycles of the 3,200 allowed
    foreach (lead[c]) lead[c] = random_range(0, 300);
    lead[2] = 2800;
    window_part("delays_window inside, delays mixed", 16'b00_11_10_01_00_10_01_00, lead, 8'h00);

    // every camera once at delay 3 (acting as 2) and 9,000 cycles ahead: it stalls, and no line is lost
    foreach (lead[c]) lead[c] = (c < 4) ? 9000 : 0;
    window_part("delays_window cameras 0 to 3 beyond the window", 16'b00_00_00_00_11_11_11_11, lead, 8'h0F);
    foreach (lead[c]) lead[c] = (c < 4) ? 0 : 9000;
    window_part("delays_window cameras 4 to 7 beyond the window", 16'b11_11_11_11_00_00_00_00, lead, 8'hF0);

    check_drained("delays_window");
    bench_call(CMD_COUNTERS, "delays_window");
    bench_call(CMD_TIMESTAMPS, "delays_window");
  endtask

  //--------------------------------------------------------------------------------------------
  task automatic test_frame_errors();
    realtime period;
    realtime first;
    frame_spec spec;
    run_limit = 500000;
    start_block("after power-up");
    enable_irq(7'h0E);
    set_frame_height(3);
    set_line_delay(16'h0000);
    set_ctrl(1, 0, 8'hFF);
    egress.allow_timeout = 8'h01;

    // lines back to back, frames every 26 us; a row timeout of 15,000 cycles (14.2 us) is longer than a
    // short frame's wait for the next start of frame. Frame 3 comes 42 us after frame 2, once camera 0's
    // absence and the rows after it are over, so its frame 3 is not drained.
    set_row_timeout(15000);
    period = 26000;
    first = $realtime + 500;
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < NUM_CAMERAS; c++) begin
        spec = queue_frame(c, first + ((k < 3) ? k * period : 2 * period + 42000) + random_range(0, 200), 0, 3,
                           ts_now + 64'(k * 1000000 + c));
        if (k == 1) begin
          case (c)
            0: spec.line_beats[1] = 700;
            1: spec.line_beats[0] = 1000;
            2: spec.embedded_beats = 48;
            3: spec.embedded_beats = 2;
            4: begin
              spec.active_lines = 4;
              spec.line_beats.push_back(LINE_BEATS);
            end
            5: begin
              spec.active_lines = 2;
              void'(spec.line_beats.pop_back());
            end
            6: begin
              spec.stop_line = 2;
              spec.stop_beat = 500;
            end
            default: ;
          endcase
        end
        if (k == 2 && c == 0) spec.drop_tuser = 1;
        if (k == 2 && c == 7) spec.line_beats[2] = 1;
      end
    end

    // frame 1 errors, checked before frame 2 starts
    wait_ns(first + period + 20700 - $realtime);
    bench_call(CMD_COUNTERS, "frame_errors frame 1");
    bench_call(CMD_STORE, "frame_errors frame 1", 2);
    bench_call(CMD_IRQ, "frame_errors frame 1");
    bench_call(CMD_IRQ_LINE, "frame_errors frame 1");
    bench_call(CMD_CLEAR_IRQ, "", 7'h7F);

    wait_ns(first + 2 * period + 24500 - $realtime);
    bench_call(CMD_COUNTERS, "frame_errors frame 2");
    bench_call(CMD_TIMESTAMPS, "frame_errors frame 2");

    wait_sources_idle(4 * period, "frame_errors");
    wait_frames_out(4, 3 * period, "frame_errors");
    check_drained("frame_errors");
    bench_call(CMD_COUNTERS, "frame_errors");
    bench_call(CMD_TIMESTAMPS, "frame_errors");
    bench_call(CMD_IRQ, "frame_errors");
    if (egress.timeouts[0] != 1) fail($sformatf("frame_errors: camera 0 timed out %0d times, expected once", egress.timeouts[0]));

    // camera 5 alone sends frames of one beat, an embedded line that is also its last beat, until
    // its LEN_ERR passes 2,047; such frames have no rows, so no beat leaves the block
    set_ctrl(1, 0, 8'h20);
    for (int k = 0; k < 2050; k++) begin
      frame_spec single = queue_frame(5, $realtime, 0, 0, 64'(k));
      single.embedded_beats = 1;
    end
    wait_sources_idle(200000, "frame_errors single-beat frames");
    #2000;
    egress.parsers[5].frames.delete();
    bench_call(CMD_COUNTERS, "frame_errors single-beat frames");
    expect_reg(REG_STATUS, 32'h0, "frame_errors: STATUS.merger_busy after single-beat frames", 32'h4);
  endtask

  //--------------------------------------------------------------------------------------------
  // Camera 3 is disabled and enabled again while the merger sends row 1 of an output frame whose
  // three lines camera 3 has all stored, and starts its next frame at once. Camera 6 lags by a line
  // and a half, so rows 1 and 2 wait for it. Camera 3's rows 1 and 2 must carry its stored lines, and
  // its next frame must go out in the next output frame with the other cameras' next frames.
  task automatic reenable_in_row();
    localparam int CAMERA = 3;
    realtime line_length = LINE_BEATS * 4.0;
    realtime skew [NUM_CAMERAS];
    realtime first;
    realtime give_up;
    int frames_before = frames_out();
    int started_before = egress.output_frames;
    set_frame_height(3);
    set_line_delay(16'h0000);
    set_ctrl(1, 0, 8'hFF);
    foreach (skew[c]) skew[c] = (c == 6) ? 1.5 * line_length : random_range(0, 100);
    first = $realtime + 500;
    queue_frames(8'hFF, 1, first, 0, 0, 3, skew);
    give_up = $realtime + 40000;
    while (!(egress.output_frames > started_before && egress.row == 1 && egress.round_index >= 2) && $realtime < give_up) #20;
    if (!(egress.output_frames > started_before && egress.row == 1 && !egress.row_complete))
      fail("enables re-enable: row 1 of the output frame is not in progress");
    note($sformatf("enables re-enable: camera %0d disabled and enabled in row %0d round %0d, %0d of its lines stored",
                   CAMERA, egress.row, egress.round_index, egress.source[CAMERA].lines));
    set_ctrl(1, 0, 8'hFF & ~(8'd1 << CAMERA));
    set_ctrl(1, 0, 8'hFF);
    for (int c = 0; c < NUM_CAMERAS; c++)
      void'(queue_frame(c, (c == CAMERA) ? $realtime + 100 : first + 7 * line_length + random_range(0, 100), 0, 3, ts_now + 64'(c)));
    wait_sources_idle(80000, "enables re-enable");
    wait_frames_out(frames_before + 2, 60000, "enables re-enable");
    check_drained("enables re-enable");
    bench_call(CMD_COUNTERS, "enables re-enable");
  endtask

  // Cameras 1 and 5 are disabled and enabled again in row 1 of an output frame while each has stored
  // lines 0 and 1 of an open three-line frame. Camera 1 is in the middle of its line 2, and camera 5
  // pauses before its line 2, which then arrives after the enable and is dropped. Both frames end short,
  // so row 2 must follow row 1 at once, blank for the two cameras, with no row timeout. Camera 5 starts
  // its next frame as soon as that line is over, before the release, so the frame waits in the packer.
  task automatic reenable_open_frame();
    localparam bit [7:0] CAMERAS = 8'h22;
    realtime line_length = LINE_BEATS * 4.0;
    realtime skew [NUM_CAMERAS];
    realtime first;
    realtime give_up;
    realtime row_end;
    realtime release_time;
    realtime row_gap;
    int rows_before;
    frame_spec spec;
    int frames_before = frames_out();
    int started_before = egress.output_frames;
    set_frame_height(3);
    set_line_delay(16'h0000);
    set_ctrl(1, 0, 8'hFF);
    foreach (skew[c]) skew[c] = random_range(0, 100);
    first = $realtime + 500;
    for (int c = 0; c < NUM_CAMERAS; c++) begin
      spec = queue_frame(c, first + skew[c], 0, 3, ts_now + 64'(c));
      if (c == 5) begin
        spec.pause_line = 2;
        spec.pause = 4500;
      end
    end

    // halfway through camera 1's line 2
    give_up = $realtime + 40000;
    while (!(egress.output_frames > started_before && egress.row == 1 && egress.parsers[1].state == ACTIVE &&
             egress.parsers[1].current.lines == 2 && egress.parsers[1].beat_count >= LINE_BEATS / 2) && $realtime < give_up) #20;
    if (!(egress.output_frames > started_before && egress.row == 1 && !egress.row_complete))
      fail("enables open frame: row 1 of the output frame is not in progress");
    for (int c = 0; c < NUM_CAMERAS; c++) begin
      if (!CAMERAS[c]) continue;
      if (egress.source[c] == null || egress.source[c].lines != 2 || egress.source[c].ended)
        fail($sformatf("enables open frame: camera %0d does not hold an open frame with two lines", c));
    end
    if (egress.parsers[5].beat_count != 0) fail("enables open frame: camera 5 has started its line 2");
    note($sformatf("enables open frame: cameras 1 and 5 disabled and enabled in row %0d round %0d, camera 1 at beat %0d of line 2",
                   egress.row, egress.round_index, egress.parsers[1].beat_count));
    rows_before = egress.rows_sent;
    set_ctrl(1, 0, 8'hFF & ~CAMERAS);
    set_ctrl(1, 0, 8'hFF);
    for (int c = 0; c < NUM_CAMERAS; c++)
      void'(queue_frame(c, (c == 5) ? $realtime : first + 7 * line_length + random_range(0, 100), 0, 3, ts_now + 64'(c)));

    // every other camera has its line 2 stored by the end of row 1, so row 2 follows at once, not after
    // the row timeout of 22,000 cycles (about 21 us)
    give_up = $realtime + 4 * line_length;
    while (egress.rows_sent == rows_before && $realtime < give_up) #1;
    row_end = egress.last_row_time;
    while (egress.row == 1 && $realtime < row_end + 40000) #1;
    row_gap = $realtime - row_end;
    if (egress.row != 2) fail($sformatf("enables open frame: row %0d follows row 1, expected row 2", egress.row));
    else if (row_gap > 100) fail($sformatf("enables open frame: row 2 started %0.0f ns after row 1 ended", row_gap));
    if (egress.row_line[1] >= 0 || egress.row_line[5] >= 0) fail("enables open frame: the model expects a stored line 2 of camera 1 or 5");
    while (egress.rows_sent < rows_before + 2 && $realtime < row_end + 40000) #1;
    release_time = egress.last_row_time;
    note($sformatf("enables open frame: row 2 started at most %0.0f ns after row 1 ended, and ended at %0.0f ns", row_gap, release_time));

    wait_sources_idle(80000, "enables open frame");
    wait_frames_out(frames_before + 2, 60000, "enables open frame");
    if (egress.source[5] == null || egress.source[5].started >= release_time)
      fail("enables open frame: camera 5's next frame did not start before the release");
    else
      note($sformatf("enables open frame: camera 5's next frame started at %0.0f ns", egress.source[5].started));
    check_drained("enables open frame");
    bench_call(CMD_COUNTERS, "enables open frame");
  endtask

  //--------------------------------------------------------------------------------------------
  task automatic test_enables();
    realtime skew [NUM_CAMERAS];
    realtime frame_length;
    realtime first;
    run_limit = 400000;
    start_block("after power-up");
    set_frame_height(2);
    set_line_delay(16'h0000);
    set_ctrl(1, 0, 8'hDE);
    foreach (skew[c]) skew[c] = random_range(0, 100);
    frame_length = 3 * LINE_BEATS * 4.0;
    first = $realtime + 500;
    queue_frames(8'hFF, 4, first, 2.5 * frame_length, 0, 2, skew);
    tready_fell = '0;
    tready_watch = 8'h21;

    // rx reset in line 1 of frame 0 while cameras 0 and 5 are disabled and streaming
    wait_ns(first + 0.83 * frame_length - $realtime);
    bench_call(CMD_RX_RESET, "enables rx reset");

    // cameras 0 and 5 enabled in line 0 of frame 1, after that output frame has started in the block
    wait_ns(first + 2.5 * frame_length + 0.5 * frame_length - $realtime);
    tready_watch = '0;
    write_reg(REG_CTRL, 32'h0000FF01);
    ctrl_value = 32'h0000FF01;
    egress.set_enable_deferred(8'hFF, 1);

    // camera 2 disabled between frames 2 and 3
    wait_ns(first + 3 * 2.5 * frame_length - 2000 - $realtime);
    if (!egress.frame_settled()) fail("enables: output frame 2 still running before frame 3");
    tready_fell = '0;
    tready_watch = 8'h04;
    set_ctrl(1, 0, 8'hFB);

    wait_sources_idle(4 * frame_length, "enables");
    wait_frames_out(4, 4 * frame_length, "enables");
    if (tready_fell != 0) fail($sformatf("enables: cam_tready of a disabled camera fell (%02h)", tready_fell));
    tready_watch = '0;
    check_drained("enables");
    bench_call(CMD_COUNTERS, "enables");
    bench_call(CMD_TIMESTAMPS, "enables");
    reenable_in_row();
    reenable_open_frame();
  endtask

  //--------------------------------------------------------------------------------------------
  // frames on a fixed grid after the schedule, timestamps with random servo errors
  task automatic open_loop_frames(input bit [63:0] start, input int first_frame, input int count, input int lines,
                                  input longint error_range);
    for (int k = first_frame; k < first_frame + count; k++)
      queue_frame_at(8'hFF, instant(start, k) + 64'd2800, lines, 0, EMBEDDED_BEATS, error_range);
  endtask

  task automatic test_reset_each();
    bit [63:0] start;
    servo_settings_t saved;
    run_limit = 500000;
    start_block("after power-up");
    standard_servo_setup(32'd20000, 15000, 0);
    set_gains(16'h4000, 16'h0800, 31'd20000);
    set_frame_height(2);
    set_line_delay(16'h0000);
    set_ctrl(1, 0, 8'hFF);
    start = ts_now + 64'd10000;
    arm_servo(start);
    open_loop_frames(start, 0, 3, 2, 2000);
    wait_ts(instant(start, 1) + 64'd12000);
    bench_call(CMD_SERVO_STATUS, "reset_each before rst_n");
    bench_call(CMD_TIMESTAMPS, "reset_each before rst_n");

    // core reset in the middle of line 1 of frame 2; the time base side keeps its arming
    wait_ts(instant(start, 2) + 64'd8900);
    saved = save_settings();
    bench_call(CMD_CORE_RESET, "reset_each rst_n", 1);
    for (int c = 0; c < NUM_CAMERAS; c++) servo.status_known[c] = 0;
    bench_call(CMD_RESET_VALUES, "reset_each after rst_n", 2);
    restore_settings(saved);
    set_frame_height(2);
    set_ctrl(1, 0, 8'hFF);
    open_loop_frames(start, 3, 2, 2, 2000);
    wait_ts(instant(start, 3) + 64'd12000);
    bench_call(CMD_SERVO_STATUS, "reset_each after rst_n");
    bench_call(CMD_TIMESTAMPS, "reset_each after rst_n");

    // rx reset in the middle of line 1 of frame 4
    wait_ts(instant(start, 4) + 64'd8900);
    bench_call(CMD_RX_RESET, "reset_each rx_rst_n");
    open_loop_frames(start, 5, 1, 2, 2000);
    wait_ts(instant(start, 5) + 64'd8000);
    bench_call(CMD_SERVO_STATUS, "reset_each after rx_rst_n");
    bench_call(CMD_TIMESTAMPS, "reset_each after rx_rst_n");
    bench_call(CMD_COUNTERS, "reset_each after rx_rst_n");

    // time base reset late in operation, between a frame's timestamps and its triggers;
    // a setting written in the first cycle after it
    wait_ts(instant(start, 5) + 64'd9500);
    bench_call(CMD_TS_RESET, "reset_each ts_rst_n");
    write_reg(REG_PERIOD_NS, servo.period_ns + 32'd1000);
    servo.period_ns = servo.period_ns + 32'd1000;
    #2000;
    if (fsync !== 8'h00) fail("reset_each: FSYNC high after ts_rst_n");
    bench_call(CMD_IRQ, "reset_each after ts_rst_n");
    bench_call(CMD_CLEAR_IRQ, "", 7'h7F);
    bench_call(CMD_SERVO_STATUS, "reset_each after ts_rst_n");
    wait_sources_idle(100000, "reset_each");
    start = ts_now + 64'd10000;
    arm_servo(start);
    open_loop_frames(start, 0, 2, 2, 3000);
    wait_ts(instant(start, 1) + 64'd12000);
    bench_call(CMD_SERVO_STATUS, "reset_each after re-arm");
    wait_sources_idle(100000, "reset_each");
    disarm_servo();
    wait_egress_settled(30000);
    check_drained("reset_each");
    bench_call(CMD_TIMESTAMPS, "reset_each end");
  endtask

  //--------------------------------------------------------------------------------------------
  task automatic test_reset_all();
    bit [63:0] start;
    bit [63:0] when;
    int category;
    int normal_write_latency;
    run_limit = 900000;
    start_block("after power-up");
    write_reg(REG_LINE_DELAY, 32'h0);
    normal_write_latency = write_latency;
    note($sformatf("a write is accepted %0d axi_clk_out edges after it is presented", normal_write_latency));
    for (int event_index = 0; event_index < 4; event_index++) begin
      string what = $sformatf("reset_all event %0d", event_index);
      standard_servo_setup(32'd20000, 10000, 0);
      set_frame_height(2);
      set_line_delay(16'h0000);
      set_ctrl(1, 0, 8'hFF);
      start = ts_now + 64'd8000;
      arm_servo(start);
      open_loop_frames(start, 0, 2, 2, 3000);
      wait_ts(instant(start, 0) + 64'd12000);
      bench_call(CMD_SERVO_STATUS, {what, " before"});

      // the reset lands in frame 1, in a spot chosen by category
      category = event_index % 4;
      case (category)
        0: when = instant(start, 1) + 64'd3200 + 64'(random_range(0, 7000));
        1: when = instant(start, 1) + 64'd2812 + 64'(random_range(0, 40) * 8);
        2: when = instant(start, 1) + 64'd12000;
        default: when = instant(start, 1) + 64'(random_range(0, 19000));
      endcase
      if (category == 2) begin
        wait_ts(when);
        set_fsync_width(16'(random_range(4, 60)));
        #(random_range(0, 200));
      end else begin
        wait_ts(when);
      end
      note($sformatf("%s: category %0d at ts %0d", what, category, ts_now));
      bench_call(CMD_ALL_RESET, what);

      // first access exactly at the 8th axi_clk_out cycle after the restart
      write_reg_at_edge(REG_FRAME_HEIGHT, 32'd2, 8);
      if (write_present_rises != 7 || write_latency != normal_write_latency)
        fail($sformatf("%s: write presented for the 8th axi_clk_out edge was accepted at edge %0d, %0d edges later than in normal operation",
                       what, write_accept_rises, write_latency - normal_write_latency));
      egress.set_frame_height(2);
      in_core_reset = 0;
      expect_reg(REG_FRAME_HEIGHT, 32'd2, {what, ": first write"});
      write_reg(REG_FRAME_HEIGHT, 32'd1536);
      bench_call(CMD_RESET_VALUES, {what, " after"}, 1);
      bench_call(CMD_CLEAR_IRQ, "", 7'h7F);
      if (fsync !== 8'h00) fail({what, ": FSYNC high after reset"});
      wait_sources_idle(100000, what);
      #3000;
    end
    standard_servo_setup(32'd20000, 10000, 0);
    set_frame_height(2);
    set_ctrl(1, 0, 8'hFF);
    start = ts_now + 64'd8000;
    arm_servo(start);
    open_loop_frames(start, 0, 2, 2, 3000);
    wait_ts(instant(start, 1) + 64'd12000);
    bench_call(CMD_SERVO_STATUS, "reset_all final");
    wait_sources_idle(100000, "reset_all");
    disarm_servo();
    wait_egress_settled(30000);
    check_drained("reset_all");
    bench_call(CMD_COUNTERS, "reset_all");
    bench_call(CMD_TIMESTAMPS, "reset_all");
  endtask

  //--------------------------------------------------------------------------------------------
  task automatic fast_frame(input string what, input bit mode_b);
    realtime skew [NUM_CAMERAS];
    int frames_before = frames_out();
    foreach (skew[c]) skew[c] = random_range(0, 200);
    set_frame_height(2);
    set_ctrl(1, mode_b, 8'hFF);
    queue_frames(8'hFF, 1, $realtime + 300, 0, 0, 2, skew);
    wait_sources_idle(50000, what);
    wait_frames_out(frames_before + 1, 30000, what);
    bench_call(CMD_STORE_BANKS, what);
  endtask

  // with the clocks on a stopped scan_clk, a reset reaches the ports through the synchronizer bypass alone
  task automatic test_mode_resets();
    clock_check = 0;
    fsync_check = 0;
    test_mode = 1'b1;
    #20;
    if (cam_tready !== 8'hFF) fail($sformatf("reset_mode_b: cam_tready %02h before the test mode resets", cam_tready));
    rx_rst_n = 1'b0;
    #2;
    if (cam_tready !== 8'h00) fail($sformatf("reset_mode_b: cam_tready %02h with rx_rst_n low in test mode", cam_tready));
    #10;
    rx_rst_n = 1'b1;
    #10;
    in_core_reset = 1;
    rst_n = 1'b0;
    #2;
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
      fail("reset_mode_b: AXI ready high with rst_n low in test mode");
    if (isp_tvalid !== 1'b0) fail("reset_mode_b: isp_tvalid high with rst_n low in test mode");
    #10;
  endtask

  task automatic test_reset_mode_b();
    int frames_before;
    realtime reset_due;
    run_limit = 600000;

    // short scan-mode spell under reset before the functional power-up
    rst_n = 1'b0;
    rx_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    #50;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #100;
    scan_en = 1'b0;
    #20;
    test_mode = 1'b0;
    #50;

    start_block("after power-up");
    bench_call(CMD_SWITCH_MODE, "reset_mode_b first switch", 1);
    fast_frame("reset_mode_b traffic in B", 1);
    bench_call(CMD_COUNTERS, "reset_mode_b in B");

    // reset taken in mode B, in the middle of traffic
    set_frame_height(2);
    // cameras in step write the store together, and reads of it wait their turn among the writes
    queue_frames(8'hFF, 1, $realtime + 300, 0, 0, 2, '{default: 0});
    reset_due = $realtime + 6000;
    #400;
    bench_call(CMD_STORE_LOAD, "reset_mode_b embedded lines in B", 3700);
    wait_ns(reset_due - 1000 - $realtime);
    bench_call(CMD_STORE_BANKS, "reset_mode_b embedded lines in B");
    wait_ns(reset_due - $realtime);
    bench_call(CMD_CORE_RESET, "reset_mode_b rst_n in B", 1);
    core_period = pll_a_period;
    bench_call(CMD_CORE_PERIOD, "reset_mode_b after rst_n in B", 0);
    expect_reg(REG_STATUS, 32'h0, "reset_mode_b: STATUS after rst_n in B", 32'h3);
    bench_call(CMD_RESET_VALUES, "reset_mode_b after rst_n in B", 0);
    wait_sources_idle(50000, "reset_mode_b");
    fast_frame("reset_mode_b traffic in A", 0);

    // two switches in the middle of a row: the ISP on isp_clk takes every beat once
    frames_before = frames_out();
    queue_frames(8'hFF, 1, $realtime + 300, 0, 0, 2, '{default: 0});
    #9000;
    if (!egress.in_frame || egress.row_complete) fail("reset_mode_b: no row in progress for the switch under traffic");
    bench_call(CMD_SWITCH_MODE, "reset_mode_b switch to B under traffic", 1);
    #1500;
    bench_call(CMD_SWITCH_MODE, "reset_mode_b switch to A under traffic", 0);
    wait_sources_idle(50000, "reset_mode_b switches under traffic");
    wait_frames_out(frames_before + 1, 30000, "reset_mode_b switches under traffic");

    // a request while a switch is under way
    set_ctrl(1, 1, 8'hFF);
    set_ctrl(1, 0, 8'hFF);
    #3000;
    expect_reg(REG_STATUS, 32'h0, "reset_mode_b: STATUS after A-B-A requests", 32'h3);
    bench_call(CMD_CORE_PERIOD, "reset_mode_b after A-B-A requests", 0);
    bench_call(CMD_SWITCH_MODE, "reset_mode_b second switch", 1);
    set_ctrl(1, 0, 8'hFF);
    set_ctrl(1, 1, 8'hFF);
    #3000;
    expect_reg(REG_STATUS, 32'h1, "reset_mode_b: STATUS after B-A-B requests", 32'h3);
    bench_call(CMD_CORE_PERIOD, "reset_mode_b after B-A-B requests", 1);
    core_period = 1.347;
    fast_frame("reset_mode_b traffic after the requests", 1);

    // resets during a switch, both ways
    set_ctrl(0, 0, 8'h00);
    bench_call(CMD_CORE_RESET, "reset_mode_b rst_n in a B-A switch", 0);
    core_period = pll_a_period;
    bench_call(CMD_CORE_PERIOD, "reset_mode_b after rst_n in a B-A switch", 0);
    set_ctrl(0, 1, 8'h00);
    bench_call(CMD_CORE_RESET, "reset_mode_b rst_n in an A-B switch", 0);
    bench_call(CMD_CORE_PERIOD, "reset_mode_b after rst_n in an A-B switch", 0);
    bench_call(CMD_RESET_VALUES, "reset_mode_b after rst_n in a switch", 0);
    fast_frame("reset_mode_b traffic at the end", 0);
    check_drained("reset_mode_b");
    bench_call(CMD_COUNTERS, "reset_mode_b");
    test_mode_resets();
  endtask

  //--------------------------------------------------------------------------------------------
  // A timestamp that reaches the servo in the ts_clk cycle of a re-arm. The arm's write moves one
  // axi_clk cycle a step against the timestamp's beat, from well before it to well after it, so
  // that some steps bring both into one ts_clk cycle. Each step is told apart by SERVO_ERR and TRIM:
  // the timestamp taken after the arm (against the new schedule), in its cycle (against the old
  // schedule, applied after the clear), or before it (cleared by the arm).
  task automatic servo_rearm_sweep();
    localparam int CAMERA = 4;
    localparam int STEPS = 16;
    localparam realtime FIRST_LEAD = -12.0;
    bit [63:0] old_start;
    bit [63:0] new_start;
    string outcomes = "";
    int same_cycle = 0;
    realtime step_time = 2 * core_period;

    // the frames have no lines, and each leaves in an output frame of no rows, so none is held
    set_ctrl(1, 0, 8'(1 << CAMERA));
    set_period(32'd1000000, 32'd0);
    set_gains(16'h4000, 16'h0800, 31'd100000);
    set_fsync_width(16'd4);
    for (int c = 0; c < NUM_CAMERAS; c++) set_offset(c, 0);
    old_start = ts_now + 64'd2000;
    arm_servo(old_start);
    wait_ts(old_start + 64'd100);
    hold_stamps = 1;
    for (int step = 0; step < STEPS; step++) begin
      bit [63:0] stamp;
      bit [63:0] arm_seen;
      bit [31:0] trim_read;
      bit [31:0] error_read;
      longint same_error;
      longint same_trim;
      longint after_error;
      longint after_trim;
      realtime beat_due;
      stamp_t taken;
      frame_spec spec;
      string what = $sformatf("servo re-arm step %0d", step);

      new_start = ts_now + 64'd2500;
      write_reg(REG_START_LO, new_start[31:0]);
      write_reg(REG_START_HI, new_start[63:32]);

      // the third beat of the embedded line, which completes the timestamp, is taken 8 ns after the first
      stamp = old_start + 64'(20000 + 37 * step);
      @(negedge rx_clk);
      spec = queue_frame(CAMERA, $realtime + 100.5, 0, 0, stamp);
      spec.embedded_beats = EMBEDDED_BEATS;
      beat_due = $realtime + 104.0 + 8.0;
      wait_ns(beat_due + FIRST_LEAD + step * step_time - $realtime);
      write_reg(REG_SERVO_CTRL, 32'd1);
      arm_seen = ts_now;
      while (stamps.size() == 0 && $realtime < beat_due + 100) #1;
      if (stamps.size() == 0) begin
        fail($sformatf("%s: no timestamp from camera %0d", what, CAMERA));
        break;
      end
      taken = stamps.pop_front();
      if (taken.taken < beat_due - 1.0 || taken.taken > beat_due + 1.0) fail($sformatf("%s: timestamp beat taken at %0.3f ns, not %0.3f", what, taken.taken, beat_due));

      // values of the two outcomes with an update, on copies of the servo model
      begin
        servo_model same = new();
        servo_model after = new();
        same.copy(servo);
        after.copy(servo);
        void'(same.arm_with_stamp(CAMERA, stamp, new_start, arm_seen));
        void'(after.arm(new_start, arm_seen));
        after.update(CAMERA, stamp, arm_seen);
        same_error = same.error[CAMERA];
        same_trim = same.trim[CAMERA];
        after_error = after.error[CAMERA];
        after_trim = after.trim[CAMERA];
      end

      #600;
      read_reg(trim_reg(CAMERA), trim_read);
      read_reg(servo_err_reg(CAMERA), error_read);
      clear_fsync_expectations();
      if (error_read == 32'(same_error) && trim_read == 32'(same_trim)) begin
        outcomes = {outcomes, "s"};
        same_cycle++;
        void'(servo.arm_with_stamp(CAMERA, stamp, new_start, arm_seen));
      end else if (error_read == 32'(after_error) && trim_read == 32'(after_trim)) begin
        outcomes = {outcomes, "a"};
        void'(servo.arm(new_start, arm_seen));
        servo.update(CAMERA, stamp, arm_seen);
      end else if (trim_read == 32'd0) begin
        outcomes = {outcomes, "b"};
        void'(servo.arm(new_start, arm_seen));
      end else begin
        outcomes = {outcomes, "?"};
        fail($sformatf("%s: TRIM[%0d] %0d and SERVO_ERR[%0d] %0d fit no outcome (in the arm's cycle %0d and %0d, after it %0d and %0d, before it trim 0)",
                       what, CAMERA, int'(trim_read), CAMERA, int'(error_read), same_trim, same_error, after_trim, after_error));
        void'(servo.arm(new_start, arm_seen));
      end
      wait_ts(new_start + 64'd100);
      old_start = new_start;
    end
    hold_stamps = 0;
    note($sformatf("servo re-arm: outcome of each step, the arm moving later (a after, s same cycle, b before): %s", outcomes));
    if (outcomes.len() == STEPS && (outcomes[0] != "a" || outcomes[STEPS - 1] != "b"))
      fail($sformatf("servo re-arm: the steps did not run from a timestamp after the arm to one before it (%s)", outcomes));
    if (same_cycle == 0) fail("servo re-arm: no step applied the timestamp of the arm's ts_clk cycle against the old schedule");
    egress.parsers[CAMERA].frames.delete();
    set_ctrl(0, 0, 8'h00);
    disarm_servo();
  endtask

  //--------------------------------------------------------------------------------------------
  task automatic test_servo();
    bit [63:0] start;
    bit [31:0] data;
    int frames;
    run_limit = 1200000;
    start_block("after power-up");

    // closed loop: every camera exposes on its FSYNC and reports a biased timestamp
    // a fraction of all ones makes the schedule carry at every period but the first
    standard_servo_setup(32'd15000, 2500, 250);
    set_period(32'd15000, 32'hFFFFFFFF);
    set_gains(servo.kp, servo.ki, 31'd200);
    set_frame_height(0);
    set_line_delay(16'h0000);
    set_ctrl(1, 0, 8'hFF);
    for (int c = 0; c < NUM_CAMERAS; c++) begin
      exposure[c] = 300 + 50 * c;
      stamp_bias[c] = random_range(-1000, 1000);
    end

    // errors past half a period wrap once, errors past 32 bits saturate, and most trims hit the limit
    stamp_bias[1] = 9000;
    stamp_bias[2] = -9000;
    stamp_bias[5] = 64'sd5000000000;
    stamp_bias[6] = -64'sd5000000000;
    closed_lines = 1;
    closed_line_time = 0;
    closed_embedded_beats = EMBEDDED_BEATS;
    start = ts_now + 64'd10000;
    arm_servo(start);
    closed_loop = 8'hFF;
    frames = 8;
    for (int k = 0; k < frames; k++) begin
      wait_ts(instant(start, k) + 64'd9000);
      bench_call(CMD_SERVO_STATUS, $sformatf("servo frame %0d", k));
    end
    closed_loop = '0;
    wait_sources_idle(60000, "servo");
    wait_frames_out(frames, 30000, "servo");
    check_drained("servo");
    bench_call(CMD_TIMESTAMPS, "servo");
    bench_call(CMD_COUNTERS, "servo");

    // schedule fraction over many short periods, cameras off
    set_ctrl(0, 0, 8'h00);
    disarm_servo();
    set_period(32'd1000, random32() | 32'h80000000);
    set_fsync_width(16'd0);
    for (int c = 0; c < NUM_CAMERAS; c++) begin
      set_offset(c, 37 * c);
      fsync_pulses[c] = 0;
    end
    start = ts_now + 64'd3000;
    arm_servo(start);
    wait_ts(instant(start, 48));
    for (int c = 0; c < NUM_CAMERAS; c++)
      if (fsync_pulses[c] < 48) fail($sformatf("servo: only %0d pulses on camera %0d", fsync_pulses[c], c));
    bench_call(CMD_SERVO_STATUS, "servo short periods");

    // the time base steps ahead by several periods: no catch-up pulses, the servo is lost
    wait_ts(ts_now + 64'd500);
    ts_step = 64'd5000;
    #200;
    if (servo.armed) fail("bench: servo model still armed after the step");
    bench_call(CMD_IRQ, "servo after a time step");
    bench_call(CMD_CLEAR_IRQ, "", 7'h7F);
    expect_reg(REG_STATUS, 32'h0, "servo: STATUS.armed after a time step", 32'h8);
    #2000;

    // a start in the past is refused
    arm_servo(ts_now - 64'd100);
    #2000;
    bench_call(CMD_IRQ, "servo after a late start");
    bench_call(CMD_CLEAR_IRQ, "", 7'h7F);
    expect_reg(REG_STATUS, 32'h0, "servo: STATUS.armed after a late start", 32'h8);

    // arm and disarm in one write leaves the servo disarmed
    write_reg(REG_START_LO, ts_now[31:0] + 32'd3000);
    write_reg(REG_START_HI, ts_now[63:32]);
    write_reg(REG_SERVO_CTRL, 32'd3);
    #3000;
    expect_reg(REG_STATUS, 32'h0, "servo: STATUS.armed after arm and disarm together", 32'h8);

    // a trigger offset more than a period in the past loses the servo at once
    set_offset(3, -5000);
    arm_servo(ts_now + 64'd2000);
    #4000;
    bench_call(CMD_IRQ, "servo after an offset in the past");
    bench_call(CMD_CLEAR_IRQ, "", 7'h7F);
    set_offset(3, 111);

    // time base reset late in operation, then a new arm on the settings the register file resent
    start = ts_now + 64'd3000;
    arm_servo(start);
    wait_ts(instant(start, 10) + 64'd500);
    bench_call(CMD_TS_RESET, "servo ts_rst_n");
    #3000;
    bench_call(CMD_IRQ, "servo after ts_rst_n");
    bench_call(CMD_CLEAR_IRQ, "", 7'h7F);
    bench_call(CMD_SERVO_STATUS, "servo after ts_rst_n");
    start = ts_now + 64'd3000;
    arm_servo(start);
    wait_ts(instant(start, 10) + 64'd500);
    bench_call(CMD_SERVO_STATUS, "servo after re-arm");
    disarm_servo();
    servo_rearm_sweep();
  endtask

  //--------------------------------------------------------------------------------------------
  typedef struct {
    bit [12:0] address;
    bit [31:0] mask;
    bit [31:0] reset;
  } field_t;

  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] value;
    field_t fields [$];
    fields.push_back('{REG_FRAME_HEIGHT, 32'h000007FF, 32'd1536});
    fields.push_back('{REG_LINE_DELAY, 32'h0000FFFF, 32'h0});
    fields.push_back('{REG_ROW_TIMEOUT, 32'h00FFFFFF, 32'd22000});
    fields.push_back('{REG_IRQ_ENABLE, 32'h0000007F, 32'h0});
    fields.push_back('{REG_PERIOD_NS, 32'hFFFFFFFF, 32'd16666666});
    fields.push_back('{REG_PERIOD_FRAC, 32'hFFFFFFFF, 32'hAAAAAAAB});
    fields.push_back('{REG_KP, 32'h0000FFFF, 32'h4000});
    fields.push_back('{REG_KI, 32'h0000FFFF, 32'h0800});
    fields.push_back('{REG_TRIM_LIMIT, 32'h7FFFFFFF, 32'd100000});
    fields.push_back('{REG_FSYNC_WIDTH, 32'h0000FFFF, 32'd100});
    fields.push_back('{REG_START_LO, 32'hFFFFFFFF, 32'h0});
    fields.push_back('{REG_START_HI, 32'hFFFFFFFF, 32'h0});
    for (int c = 0; c < NUM_CAMERAS; c++) fields.push_back('{offset_reg(c), 32'hFFFFFFFF, 32'h0});

    // read and write fields with their masks, and a write with no strobe
    foreach (fields[i]) begin
      value = random32();
      write_reg(fields[i].address, value);
      expect_reg(fields[i].address, value & fields[i].mask, $sformatf("registers: %03h after write", fields[i].address));
      write_reg(fields[i].address, ~value, 4'h0);
      expect_reg(fields[i].address, value & fields[i].mask, $sformatf("registers: %03h after a write without strobes", fields[i].address));
      write_reg(fields[i].address, fields[i].reset);
    end
    write_reg(REG_CTRL, 32'hFFFFFFFD);
    expect_reg(REG_CTRL, 32'h0000FF01, "registers: CTRL mask");
    write_reg(REG_CTRL, 32'h0);

    // read-only and write-only registers ignore writes
    write_reg(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE, "registers: ID after write");
    write_reg(REG_STORE_STATUS, 32'hFF);
    expect_reg(REG_STORE_STATUS, 32'h0, "registers: STORE_STATUS after write");
    write_reg(ts_lo_reg(3), 32'h12345678);
    expect_reg(ts_lo_reg(3), 32'h0, "registers: TS_LO after write");
    write_reg(trim_reg(4), 32'h12345678);
    expect_reg(trim_reg(4), 32'h0, "registers: TRIM after write");
    write_reg(REG_SERVO_CTRL, 32'h0);
    expect_reg(REG_SERVO_CTRL, 32'h0, "registers: SERVO_CTRL reads 0");
    write_reg(13'h0FF0, 32'hFFFFFFFF);
    expect_reg(13'h0FF0, 32'h0, "registers: unmapped address");
    write_reg(REG_STORE, 32'hFFFFFFFF);
    check_reset_values("registers after the write tests", 1);
  endtask

  // one camera alone sends a frame with a short line, a line past the frame height and one flipped
  // bank bit, so each interrupt bit and counter is seen set by that camera only
  task automatic flip_last_word();
    int unsigned count = sram_fault_pkg::flip_count;
    realtime skew [NUM_CAMERAS];
    realtime give_up;
    int frames_before = frames_out();
    foreach (skew[k]) skew[k] = (k == 0) ? 0.0 : 2000.0 + random_range(0, 100);
    sram_fault_pkg::flip_scope = "";
    sram_fault_pkg::flip_address = 1279;
    sram_fault_pkg::flip_bit = 35;
    sram_fault_pkg::flip_armed = 1;
    queue_frames(8'hFF, 1, $realtime + 500, 0, 0, 2, skew);
    give_up = $realtime + 50000;
    while (sram_fault_pkg::flip_count == count && $realtime < give_up) #10;
    if (sram_fault_pkg::flip_count == count) begin
      fail("store_parity: no line bank wrote address 1279");
      sram_fault_pkg::flip_armed = 0;
    end else begin
      egress.parsers[0].current.corruption[1279] = 39'd1 << 35;
    end
    wait_sources_idle(100000, "store_parity frame 1");
    wait_frames_out(frames_before + 1, 30000, "store_parity frame 1");
  endtask

  task automatic single_camera_frame(input int c);
    string what = $sformatf("store_parity camera %0d alone", c);
    int unsigned count = sram_fault_pkg::flip_count;
    int address = 10 + c;
    int bit_index = (c % 2 == 0) ? 4 * c + 1 : 36 + c % 3;
    int frames_before = frames_out();
    realtime give_up;
    frame_spec spec;
    bit [31:0] status;
    set_ctrl(1, 0, 8'(1 << c));
    sram_fault_pkg::flip_scope = "";
    sram_fault_pkg::flip_address = address;
    sram_fault_pkg::flip_bit = bit_index;
    sram_fault_pkg::flip_armed = 1;
    spec = queue_frame(c, $realtime + 300, 0, 2, ts_now + 64'(c));
    spec.embedded_beats = EMBEDDED_BEATS;
    spec.line_beats[0] = 100;

    // halfway through the embedded line no camera has completed one since the last clear
    wait_ns(spec.start + 150 - $realtime);
    read_reg(REG_IRQ_STATUS, status);
    if (status[IRQ_STORE_DONE]) fail($sformatf("%s: store_done set before the embedded line was complete", what));
    give_up = $realtime + 20000;
    while (sram_fault_pkg::flip_count == count && $realtime < give_up) #10;
    if (sram_fault_pkg::flip_count == count) begin
      fail($sformatf("%s: the line bank never wrote address %0d", what, address));
      sram_fault_pkg::flip_armed = 0;
    end else begin
      egress.parsers[c].current.corruption[address] = 39'd1 << bit_index;
    end
    wait_sources_idle(20000, what);
    wait_frames_out(frames_before + 1, 20000, what);
    bench_call(CMD_IRQ, what);
    bench_call(CMD_CLEAR_IRQ, "", 7'h7F);
    bench_call(CMD_COUNTERS, what);
  endtask

  task automatic expect_store_state(input int c, input bit bank, input bit done, input string what);
    bit [31:0] status;
    bit [31:0] irq;
    read_reg(REG_STORE_STATUS, status);
    read_reg(REG_IRQ_STATUS, irq);
    if (status[c] != bank) fail($sformatf("%s: STORE_STATUS bit %0d is %0d, expected %0d", what, c, status[c], bank));
    if (irq[IRQ_STORE_DONE] != done) fail($sformatf("%s: store_done is %0d, expected %0d", what, irq[IRQ_STORE_DONE], done));
  endtask

  // Software reads the bank that STORE_STATUS names, word 31 down to word 0 so that the reads cross the
  // ascending writes of a line, until a whole pass starts after the frame and after the line completed.
  // The block completes a line up to 150 ns after the model, and either bank is right in between.
  task automatic read_named_bank(input int c, input bit old_bank, input realtime frame_end, input string what, output bit failed);
    parser_model parser = egress.parsers[c];
    realtime give_up = frame_end + 20000;
    int passes = 0;
    failed = 0;
    forever begin
      realtime started;
      bit [31:0] irq;
      bit [31:0] status;
      bit [31:0] low;
      bit [31:0] high;
      bit bank;
      started = $realtime;
      read_reg(REG_IRQ_STATUS, irq);
      read_reg(REG_STORE_STATUS, status);
      bank = status[c];
      if (parser.store_bank == old_bank && (bank != old_bank || irq[IRQ_STORE_DONE])) begin
        fail($sformatf("%s: STORE_STATUS bit %0d is %0d and store_done %0d before the next line was complete", what, c, bank, irq[IRQ_STORE_DONE]));
        failed = 1;
      end else if (parser.store_bank != old_bank && started > parser.stored_at + 150 && (bank == old_bank || !irq[IRQ_STORE_DONE])) begin
        fail($sformatf("%s: STORE_STATUS bit %0d is %0d and store_done %0d %0.0f ns after the next line was complete",
                       what, c, bank, irq[IRQ_STORE_DONE], started - parser.stored_at));
        failed = 1;
      end
      for (int k = EMBEDDED_WORDS - 1; k >= 0 && !failed; k--) begin
        bit [12:0] address = REG_STORE | {1'b0, bank, 8'(32 * c + k), 3'b000};
        read_reg(address, low);
        read_reg(address | 13'h4, high);
        if (parser.store_known[bank][k] && {high, low} != parser.store[bank][k]) begin
          fail($sformatf("%s: named bank %0d camera %0d word %0d reads %016h, expected %016h", what, bank, c, k, {high, low}, parser.store[bank][k]));
          failed = 1;
        end
      end
      passes++;
      if (failed) break;
      if (started > frame_end && parser.store_bank != old_bank && started > parser.stored_at + 150) break;
      if ($realtime > give_up) begin
        fail($sformatf("%s: the line after the cut never completed", what));
        failed = 1;
        break;
      end
    end
    note($sformatf("%s: %0d passes over the named bank", what, passes));
  endtask

  // Camera c's embedded line stops after the given beats, which fixes the last word written, and is cut
  // by a disable of the camera or an rx reset. A complete frame follows on the same camera.
  task automatic store_cut(input int c, input bit by_disable, input int beats);
    parser_model parser = egress.parsers[c];
    int written = 3 * beats / 8;
    string what = $sformatf("store_parity camera %0d line cut by an rx reset after word %0d", c, written - 1);
    int frames_before = frames_out();
    bit named;
    bit failed;
    frame_spec spec;
    bit [31:0] low;
    bit [31:0] high;
    if (by_disable) what = $sformatf("store_parity camera %0d line cut by a disable after word %0d", c, written - 1);
    set_ctrl(1, 0, 8'(1 << c));
    bench_call(CMD_CLEAR_IRQ, "", 7'h10);
    named = parser.store_bank;
    if (parser.store_known[0] != '1 || parser.store_known[1] != '1)
      fail($sformatf("bench: %s: no complete line in both banks", what));

    // the cut line, different from both stored lines in every word it writes
    spec = queue_frame(c, $realtime + 100, 0, 1, ts_now + 64'(c));
    spec.embedded_beats = EMBEDDED_BEATS;
    spec.stop_line = -1;
    spec.stop_beat = beats;
    for (int k = 0; k < written; k++)
      if (spec.embedded[k] == parser.store[0][k] || spec.embedded[k] == parser.store[1][k])
        fail($sformatf("bench: %s: word %0d of the cut line equals a stored one", what, k));
    wait_sources_idle(5000, what);
    #200;
    expect_store_state(c, named, 0, {what, ", before the cut"});
    if (by_disable) begin
      set_ctrl(1, 0, 8'h00);
      #50;
      set_ctrl(1, 0, 8'(1 << c));
    end else begin
      bench_call(CMD_RX_RESET, what);
    end

    // a frame cut in its embedded line has no lines, so its output frame sends no row
    if (parser.frames.size() == 0 || parser.frames[$].lines != 0) fail($sformatf("bench: %s: no cut frame in the model", what));
    else void'(parser.frames.pop_back());

    // the words written before the cut are in the unnamed bank, over the older line
    expect_store_state(c, named, 0, {what, ", after the cut"});
    for (int k = 0; k < EMBEDDED_WORDS; k++) begin
      bit [12:0] address = REG_STORE | {1'b0, !named, 8'(32 * c + k), 3'b000};
      bit [63:0] expected = (k < written) ? spec.embedded[k] : parser.store[!named][k];
      read_reg(address, low);
      read_reg(address | 13'h4, high);
      if ({high, low} != expected)
        fail($sformatf("%s: unnamed bank %0d camera %0d word %0d reads %016h, expected %016h", what, !named, c, k, {high, low}, expected));
    end

    // the next frame, read in the named bank all through it
    spec = queue_frame(c, $realtime + 300, 0, 1, ts_now + 64'(c));
    spec.embedded_beats = EMBEDDED_BEATS;
    for (int k = 0; k < EMBEDDED_WORDS; k++)
      if (spec.embedded[k] == parser.store[named][k]) fail($sformatf("bench: %s: word %0d of the next line equals the named one", what, k));
    read_named_bank(c, named, spec.start + (EMBEDDED_BEATS + LINE_BEATS) * 4.0, what, failed);
    wait_sources_idle(5000, what);
    if (parser.store_bank == named) fail($sformatf("bench: %s: the model's next line did not complete", what));
    wait_frames_out(frames_before + 1, 20000, what);

    // one failure a case is enough to name it, so the banks of all cameras are checked only after clean reads
    if (!failed) bench_call(CMD_STORE_BANKS, what);
    bench_call(CMD_IRQ, what);
    bench_call(CMD_CLEAR_IRQ, "", 7'h7F);
  endtask

  task automatic test_store_parity();
    realtime skew [NUM_CAMERAS];
    realtime first;
    int frames_before;
    bit [31:0] low;
    bit [31:0] high;
    run_limit = 400000;
    start_block("after power-up");
    axi_random = 1;
    bench_call(CMD_REGISTERS, "");

    enable_irq(7'h11);
    set_frame_height(2);
    set_line_delay(16'h0000);
    set_ctrl(1, 0, 8'hFF);
    foreach (skew[c]) skew[c] = random_range(0, 100);
    first = $realtime + 500;
    queue_frames(8'hFF, 1, first, 0, 0, 2, skew);
    wait_sources_idle(50000, "store_parity frame 0");
    wait_frames_out(1, 30000, "store_parity frame 0");
    for (int c = 0; c < NUM_CAMERAS; c++) bench_call(CMD_STORE, "store_parity frame 0", c);
    bench_call(CMD_IRQ, "store_parity frame 0");
    bench_call(CMD_IRQ_LINE, "store_parity store_done");
    bench_call(CMD_CLEAR_IRQ, "", 7'h10);
    bench_call(CMD_IRQ_LINE, "store_parity after clear");

    // timestamp high half is latched by the low half
    read_reg(ts_hi_reg(2), high);
    if (high != 0) fail("store_parity: TS_HI before any TS_LO read is not 0");
    read_reg(ts_lo_reg(2), low);
    read_reg(ts_hi_reg(2), high);
    if ({high, low} != egress.parsers[2].last_timestamp) fail("store_parity: TS_LO/TS_HI pair");

    // frame 1 with the last data bit of a line's last word flipped in camera 0
    flip_last_word();
    for (int c = 0; c < NUM_CAMERAS; c++) bench_call(CMD_STORE, "store_parity frame 1", c);
    bench_call(CMD_IRQ, "store_parity frame 1");
    bench_call(CMD_IRQ_LINE, "store_parity parity");
    bench_call(CMD_CLEAR_IRQ, "", 7'h7F);
    set_frame_height(1);
    for (int c = 0; c < NUM_CAMERAS; c++) single_camera_frame(c);

    // cameras 1 and 4 in step share the store port while camera 0's last word was its line's last
    set_ctrl(1, 0, 8'h12);
    frames_before = frames_out();
    first = $realtime + 300;
    queue_frames(8'h12, 1, first, 0, 0, 1, '{default: 0});
    wait_ns(first + 150 - $realtime);
    read_reg(REG_IRQ_STATUS, low);
    if (low[IRQ_STORE_DONE]) fail("store_parity cameras 1 and 4: store_done set before an embedded line was complete");
    wait_sources_idle(20000, "store_parity cameras 1 and 4");
    wait_frames_out(frames_before + 1, 20000, "store_parity cameras 1 and 4");
    bench_call(CMD_STORE_BANKS, "store_parity cameras 1 and 4");

    // embedded lines cut after word 0, word 15 and word 30, one word short of complete
    store_cut(0, 0, 3);
    store_cut(3, 0, 43);
    store_cut(6, 0, 85);
    store_cut(1, 1, 3);
    store_cut(4, 1, 43);
    store_cut(7, 1, 85);
    check_drained("store_parity");
    bench_call(CMD_COUNTERS, "store_parity");
    bench_call(CMD_CLEAR_COUNTERS, "");
    bench_call(CMD_COUNTERS, "store_parity after clear");
  endtask

  //--------------------------------------------------------------------------------------------
  task automatic test_lost_frame();
    realtime lt;
    realtime period;
    realtime first;
    frame_spec spec;
    run_limit = 600000;
    start_block("after power-up");
    set_frame_height(2);
    set_line_delay(16'h0000);
    set_ctrl(1, 0, 8'hFF);
    lt = line_time();

    // camera 0 loses the start of frame 1, and camera 5 stops after line 0 of it and comes back at frame 2;
    // lines back to back and frames every 32 us, so both time out and the rows after them leave before
    // the next start of frame
    set_row_timeout(10000);
    egress.allow_timeout = 8'h21;
    period = 32000;
    first = $realtime + 500;
    for (int k = 0; k < 3; k++)
      for (int c = 0; c < NUM_CAMERAS; c++) begin
        spec = queue_frame(c, first + k * period + random_range(0, 200), 0, 2, ts_now + 64'(k));
        if (k == 1 && c == 0) spec.drop_tuser = 1;
        if (k == 1 && c == 5) begin
          spec.stop_line = 1;
          spec.stop_beat = 0;
        end
      end
    wait_sources_idle(4 * period, "lost_frame start of frame");
    wait_frames_out(3, 2 * period, "lost_frame start of frame");
    bench_call(CMD_COUNTERS, "lost_frame start of frame");
    if (egress.timeouts[0] != 1) fail("lost_frame: camera 0 did not time out in frame 1");
    if (egress.timeouts[5] != 1) fail("lost_frame: camera 5 did not time out in frame 1");

    // camera 3 pauses for 20 us after line 0 of a 6-line frame: it is made absent, and the lines it
    // sends afterwards are drained without a stall; a 2-line frame follows once it has caught up
    egress.allow_timeout = 8'h08;
    set_frame_height(6);
    first = $realtime + 500;
    for (int c = 0; c < NUM_CAMERAS; c++) begin
      spec = queue_frame(c, first + random_range(0, 100), 0, 6, ts_now + 64'(c));
      if (c == 3) begin
        spec.pause_line = 1;
        spec.pause = 20000;
      end
    end
    wait_ns(first + 50000 - $realtime);
    wait_sources_idle(20000, "lost_frame drained camera");
    set_frame_height(2);
    for (int c = 0; c < NUM_CAMERAS; c++) void'(queue_frame(c, $realtime + 500 + random_range(0, 100), 0, 2, ts_now + 64'(c)));
    wait_sources_idle(50000, "lost_frame drained camera");
    wait_frames_out(5, 30000, "lost_frame drained camera");
    bench_call(CMD_COUNTERS, "lost_frame drained camera");
    if (egress.timeouts[3] != 1) fail("lost_frame: camera 3 did not time out");

    // a frame height of 4 lines, camera 6 two lines late, no blanking between frames
    egress.allow_timeout = 8'h00;
    set_row_timeout(60000);
    set_frame_height(4);
    period = 5 * lt;
    first = $realtime + 500;
    for (int k = 0; k < 2; k++)
      for (int c = 0; c < NUM_CAMERAS; c++)
        void'(queue_frame(c, first + k * period + ((c == 6) ? 2.1 * lt : 0.0) + random_range(0, 200), lt, 4, ts_now + 64'(k)));
    wait_sources_idle(4 * period, "lost_frame lagging camera");
    wait_frames_out(7, 2 * period, "lost_frame lagging camera");
    check_drained("lost_frame");
    bench_call(CMD_COUNTERS, "lost_frame");
    bench_call(CMD_TIMESTAMPS, "lost_frame");
  endtask

  //--------------------------------------------------------------------------------------------
  // merger rules: frames held while stopped, frames without lines, the row timeout and the frame end

  function automatic frame_spec short_frame(int c, realtime start, int lines);
    frame_spec spec = queue_frame(c, start, 0, lines, ts_now + 64'(c));
    spec.embedded_beats = EMBEDDED_BEATS;
    return spec;
  endfunction

  task automatic wait_until(input realtime moment);
    if ($realtime < moment) #(moment - $realtime);
  endtask

  task automatic merger_setup(input string what, input int height, input bit [15:0] delays, input int timeout);
    ready_random = 0;
    axi_random = 0;
    closed_loop = '0;
    tready_watch = '0;
    egress.allow_timeout = '0;
    restart_block({what, " start"});
    set_frame_height(height);
    set_line_delay(delays);
    set_row_timeout(timeout);
  endtask

  task automatic merger_finish(input string what);
    check_drained(what);
    bench_call(CMD_COUNTERS, what);
    egress.allow_timeout = '0;
    tready_watch = '0;
    set_row_timeout(22000);
  endtask

  // Every camera sends one frame while CTRL.run is 0. The frames are held, and leave in one output
  // frame once run is set; the second frames follow in the next. Then each enabled camera sends two
  // frames while stopped, so the second stalls and cam_tready falls, and camera 4, disabled, streams
  // freely.
  task automatic test_run_stopped_hold();
    string what = "run_stopped_hold";
    int frames_before;
    longint beats_before;
    realtime first;
    realtime started;
    run_limit = $realtime + 200000;
    merger_setup(what, 1, 16'h0000, 22000);
    set_ctrl(0, 0, 8'hFF);
    frames_before = frames_out();
    beats_before = isp_beats;
    first = $realtime + 500;
    for (int c = 0; c < NUM_CAMERAS; c++) void'(short_frame(c, first, 1));
    wait_sources_idle(20000, what);
    wait_ns(10000);
    if (isp_beats != beats_before) fail($sformatf("%s: %0d beats left while CTRL.run was 0", what, isp_beats - beats_before));
    expect_reg(REG_STATUS, 32'h0, {what, ": STATUS.merger_busy while stopped"}, 32'h4);
    set_ctrl(1, 0, 8'hFF);
    started = $realtime;
    wait_frames_out(frames_before + 1, 20000, {what, " held frames"});
    wait_until(started + 20000);
    for (int c = 0; c < NUM_CAMERAS; c++) void'(short_frame(c, $realtime + 100, 1));
    wait_sources_idle(20000, what);
    wait_frames_out(frames_before + 2, 20000, {what, " second frames"});
    check_drained(what);

    // two frames behind each other while stopped
    set_ctrl(0, 0, 8'hEF);
    frames_before = frames_out();
    beats_before = isp_beats;
    tready_fell = '0;
    tready_watch = 8'hFF;
    first = $realtime + 500;
    for (int c = 0; c < NUM_CAMERAS; c++) begin
      void'(short_frame(c, first, 1));
      void'(short_frame(c, first, 1));
    end
    wait_until(first + 20000);
    for (int c = 0; c < NUM_CAMERAS; c++) begin
      if (c == 4) begin
        if (tready_fell[c] || source_busy[c]) fail($sformatf("%s: disabled camera %0d stalled while stopped", what, c));
      end else begin
        if (!tready_fell[c] || !source_busy[c] || cam_tready[c] !== 1'b0)
          fail($sformatf("%s: camera %0d did not stall behind its held frame (cam_tready %b)", what, c, cam_tready[c]));
      end
    end
    if (isp_beats != beats_before) fail($sformatf("%s: %0d beats left while CTRL.run was 0", what, isp_beats - beats_before));
    tready_watch = '0;
    set_ctrl(1, 0, 8'hEF);
    wait_sources_idle(30000, what);
    wait_frames_out(frames_before + 2, 30000, {what, " stalled frames"});
    merger_finish(what);
  endtask

  // Camera 0 sends a frame whose embedded line is followed by no active line, ended by its next start of
  // frame, by an rx reset or by a re-enable, while the others send a frame of one line. Its row is
  // blank, with no timeout, and its next frame leaves with the others' next frames.
  task automatic test_empty_frames();
    string what = "empty_frames";
    frame_spec spec;
    realtime first;
    int frames_before;
    run_limit = $realtime + 300000;
    merger_setup(what, 1, 16'h0000, 22000);
    set_ctrl(1, 0, 8'hFF);
    for (int part = 0; part < 4; part++) begin
      string step = $sformatf("%s part %0d", what, part);
      frames_before = frames_out();
      first = $realtime + 500;
      for (int c = 1; c < NUM_CAMERAS; c++) void'(short_frame(c, first, 1));
      spec = short_frame(0, first, 0);
      case (part)
        0: ;
        1: begin
          // an embedded line of 120 beats without TLAST
          spec.stop_line = -1;
          spec.stop_beat = 120;
        end
        default: begin
          // the embedded line, then a pause before line 0, during which the frame is ended
          spec.active_lines = 1;
          spec.line_beats.push_back(LINE_BEATS);
          spec.pause_line = 0;
          spec.pause = 6000;
        end
      endcase
      if (part >= 2) begin
        wait_until(first + 5000);
        if (egress.parsers[0].current.lines != 0 || egress.parsers[0].current.ended)
          fail($sformatf("%s: camera 0 is not waiting before its line 0", step));
        if (part == 2) begin
          bench_call(CMD_RX_RESET, step);
        end else begin
          set_ctrl(1, 0, 8'hFE);
          set_ctrl(1, 0, 8'hFF);
        end
      end
      wait_until(first + ((part >= 2) ? 12000 : 8000));
      for (int c = 0; c < NUM_CAMERAS; c++) void'(short_frame(c, $realtime, 1));
      wait_sources_idle(30000, step);
      wait_frames_out(frames_before + 2, 30000, step);
      wait_ns(5000);
    end
    merger_finish(what);
  endtask

  // With a row timeout of 0 the timer starts when camera 0, which leads by 2 us, holds its line 0, and
  // expires at once: the other cameras become absent, and camera 0's two lines leave.
  task automatic test_row_timeout_zero();
    string what = "row_timeout_zero";
    realtime first;
    int frames_before;
    run_limit = $realtime + 200000;
    merger_setup(what, 2, 16'h0000, 0);
    set_ctrl(1, 0, 8'hFF);
    egress.allow_timeout = 8'hFE;
    frames_before = frames_out();
    first = $realtime + 500;
    for (int c = 0; c < NUM_CAMERAS; c++) void'(short_frame(c, first + ((c == 0) ? 0.0 : 2000.0), 2));
    wait_sources_idle(30000, what);
    wait_frames_out(frames_before + 1, 30000, what);
    for (int c = 0; c < NUM_CAMERAS; c++)
      if (egress.timeouts[c] != ((c == 0) ? 0 : 1))
        fail($sformatf("%s: camera %0d timed out %0d times", what, c, egress.timeouts[c]));

    // Frames of one line on every camera from the same rx_clk edge: all hold line 0 in the same
    // cycle, so none becomes absent. Later rows would race with the reads of the row before.
    wait_ns(5000);
    egress.allow_timeout = '0;
    set_frame_height(1);
    first = $realtime + 500;
    for (int c = 0; c < NUM_CAMERAS; c++) void'(short_frame(c, first, 1));
    wait_sources_idle(30000, what);
    wait_frames_out(frames_before + 2, 30000, what);

    // the next frames leave whole under the default timeout
    wait_ns(5000);
    set_frame_height(2);
    set_row_timeout(22000);
    first = $realtime + 500;
    for (int c = 0; c < NUM_CAMERAS; c++) void'(short_frame(c, first + random_range(0, 100), 2));
    wait_sources_idle(30000, what);
    wait_frames_out(frames_before + 3, 30000, what);
    merger_finish(what);
  endtask

  // Camera 1 sends nothing and is absent in row 0, and it starts a frame 1 us after row 0 starts to
  // leave. The output frame has ended by then, so that frame leaves in the next output frame, with
  // the others' next frames 10 us later.
  task automatic test_absent_camera_next_frame();
    string what = "absent_camera_next_frame";
    realtime first;
    realtime give_up;
    realtime row_start;
    int frames_before;
    longint beats_before;
    run_limit = $realtime + 200000;
    merger_setup(what, 1, 16'h0000, 2000);
    set_ctrl(1, 0, 8'hFF);
    egress.allow_timeout = 8'h02;
    frames_before = frames_out();
    beats_before = isp_beats;
    first = $realtime + 500;
    for (int c = 0; c < NUM_CAMERAS; c++) if (c != 1) void'(short_frame(c, first, 1));
    give_up = $realtime + 20000;
    while (isp_beats == beats_before && $realtime < give_up) @(negedge isp_clk);
    if (isp_beats == beats_before) fail($sformatf("%s: row 0 never started", what));
    row_start = $realtime;
    void'(short_frame(1, row_start + 1000, 1));

    // the next output frame waits for the others' frames under the default timeout
    set_row_timeout(22000);
    wait_frames_out(frames_before + 1, 20000, what);
    if (egress.timeouts[1] != 1) fail($sformatf("%s: camera 1 timed out %0d times in row 0, expected once", what, egress.timeouts[1]));
    egress.allow_timeout = '0;
    wait_until(row_start + 11000);
    for (int c = 0; c < NUM_CAMERAS; c++) if (c != 1) void'(short_frame(c, $realtime, 1));
    wait_sources_idle(30000, what);
    wait_frames_out(frames_before + 2, 30000, what);
    if (egress.timeouts[1] != 1) fail($sformatf("%s: camera 1 timed out %0d times, expected once", what, egress.timeouts[1]));
    merger_finish(what);
  endtask

  // Only camera 0 runs, at line delay 2, one frame every 30 us. The others become absent after the row
  // timeout, rows 0 to 2 leave with camera 0's line in row 2, and its later frames follow.
  task automatic test_delayed_camera_alone();
    string what = "delayed_camera_alone";
    realtime first;
    int frames_before;
    run_limit = $realtime + 300000;
    merger_setup(what, 1, 16'h0002, 22000);
    set_ctrl(1, 0, 8'hFF);
    egress.allow_timeout = 8'hFE;
    frames_before = frames_out();
    first = $realtime + 500;
    for (int k = 0; k < 3; k++) void'(short_frame(0, first + 30000 * k, 1));
    wait_frames_out(frames_before + 1, 50000, {what, " first frame"});
    wait_sources_idle(60000, what);
    wait_frames_out(frames_before + 3, 80000, what);
    for (int c = 1; c < NUM_CAMERAS; c++)
      if (egress.timeouts[c] != 3) fail($sformatf("%s: camera %0d timed out %0d times, expected 3", what, c, egress.timeouts[c]));
    merger_finish(what);
  endtask

  // Camera k sends its start of frame and embedded line and nothing more, so it is absent in row 0 while
  // the others send frames of two lines. Its frame is drained, and released when its next start of frame
  // ends it. With that start 25 us after the last beat, once the output frame has ended, every camera's
  // next two frames leave together, the second 12 us or 30 us after the first. With it 20 us after the
  // last beat, before the output frame ends, the same holds, because an absent camera drains one frame.
  task automatic test_absent_camera_drain();
    string what = "absent_camera_drain";
    realtime first;
    realtime give_up;
    int frames_before;
    int serial;
    run_limit = $realtime + 400000;
    for (int part = 0; part < 3; part++) begin
      int camera = (part == 1) ? 6 : 3;
      bit early = part == 2;
      realtime gap = (part == 1) ? 30000 : 12000;
      string step = $sformatf("%s part %0d", what, part);
      merger_setup(step, 2, 16'h0000, 22000);
      set_ctrl(1, 0, 8'hFF);
      egress.allow_timeout = 8'(1 << camera);
      frames_before = frames_out();
      first = $realtime + 500;
      for (int c = 0; c < NUM_CAMERAS; c++) void'(short_frame(c, first, (c == camera) ? 0 : 2));
      wait_sources_idle(20000, step);
      serial = egress.parsers[camera].serial;
      first = $realtime + (early ? 20000 : 25000);
      for (int c = 0; c < NUM_CAMERAS; c++) begin
        void'(short_frame(c, first, 2));
        void'(short_frame(c, first + gap, 2));
      end
      wait_frames_out(frames_before + 1, 40000, step);
      if (egress.timeouts[camera] != 1)
        fail($sformatf("%s: camera %0d timed out %0d times in output frame 0, expected once", step, camera, egress.timeouts[camera]));
      egress.allow_timeout = '0;
      if ((egress.row_start_time < first) == early)
        fail($sformatf("bench: %s: output frame 0 ended at %0.0f ns and frame n + 1 starts at %0.0f ns, so the case is not reached",
                       step, egress.row_start_time, first));

      // camera k's frame in output frames 1 and 2, counted from frame n, -1 for none
      for (int k = 1; k <= 2; k++) begin
        int expected = k;
        int carried;
        give_up = $realtime + 40000;
        while (!(egress.in_frame && egress.output_frames == frames_before + k) && $realtime < give_up) #100;
        carried = (egress.source[camera] == null) ? -1 : egress.source[camera].serial - serial;
        if (!egress.in_frame || egress.output_frames != frames_before + k)
          fail($sformatf("%s: output frame %0d never started", step, k));
        else if (carried != expected)
          fail($sformatf("%s: output frame %0d carries camera %0d's frame n + %0d, expected n + %0d", step, k, camera, carried, expected));
      end
      wait_sources_idle(30000, step);
      wait_frames_out(frames_before + 3, 30000, step);
      merger_finish(step);
      if (frames_out() != frames_before + 3)
        fail($sformatf("%s: %0d output frames, expected 3", step, frames_out() - frames_before));
      for (int c = 0; c < NUM_CAMERAS; c++)
        if (egress.timeouts[c] != ((c != camera) ? 0 : 1))
          fail($sformatf("%s: camera %0d timed out %0d times", step, c, egress.timeouts[c]));
    end
  endtask

  // a line every 11,000 cycles and a beat every 10, with an embedded line of 960 beats
  function automatic frame_spec sensor_frame(int c, realtime start, int lines);
    frame_spec spec = queue_frame(c, start, line_time(), lines, ts_now + 64'(c));
    spec.embedded_beats = LINE_BEATS;
    spec.beat_time = 10 * core_period;
    return spec;
  endfunction

  // Camera 0 sends its embedded line at the sensor rate, and an rx reset 100 ns after its last beat
  // ends that frame with no lines. A frame of no lines starts the row timeout only ROW_TIMEOUT cycles
  // after it holds the row, so the rows of cameras 1 to 7, which start 3,000 cycles after the release
  // and hold line 0 about 23,600 cycles after it, leave with no timeout. In part 1 camera 1 stops in its
  // line 0 beside such a frame, the others disabled: it must still time out, 2 x ROW_TIMEOUT cycles
  // after the frame of no lines holds row 0, which is no earlier than the fall of rx_rst_n, and the
  // output frame end with no beat.
  task automatic test_empty_frame_timeout();
    string what = "empty_frame_timeout";
    frame_spec spec;
    realtime give_up;
    realtime waited;
    int frames_before;
    longint beats_before;
    run_limit = $realtime + 400000;
    for (int part = 0; part < 2; part++) begin
      string step = $sformatf("%s part %0d", what, part);
      merger_setup(step, 2, 16'h0000, 22000);
      set_ctrl(1, 0, (part == 0) ? 8'hFF : 8'h03);
      enable_irq(7'h08);
      frames_before = frames_out();
      beats_before = isp_beats;
      void'(sensor_frame(0, $realtime + 500, 0));
      while (frame_queue[0].size() != 0) @(negedge rx_clk);
      wait_ns(98);
      bench_call(CMD_RX_RESET, step);

      if (part == 0) begin
        for (int c = 1; c < NUM_CAMERAS; c++) void'(sensor_frame(c, rx_released + 3000 * core_period, 2));
        wait_sources_idle(60000, step);
        wait_frames_out(frames_before + 1, 30000, step);
      end else begin
        spec = sensor_frame(1, rx_released + 3000 * core_period, 2);
        spec.stop_line = 0;
        spec.stop_beat = 480;
        give_up = rx_released + 46000 * core_period;
        while (axi_irq !== 1'b1 && $realtime < give_up) @(negedge axi_clk_out);
        waited = ($realtime - rx_released + RX_RST_MIN) / core_period;
        if (axi_irq !== 1'b1) fail($sformatf("%s: no timeout %0.0f cycles after rx_rst_n fell", step, waited));
        else if (waited < 44000) fail($sformatf("%s: camera 1 timed out %0.0f cycles after rx_rst_n fell, before 2 x ROW_TIMEOUT", step, waited));
        else note($sformatf("%s: camera 1 timed out %0.0f cycles after rx_rst_n fell", step, waited));
        #500;
        expect_reg(REG_STATUS, 32'h0, {step, ": STATUS.merger_busy after the timeout"}, 32'h4);
        expect_reg(timeout_cnt_reg(1), 32'd1, {step, ": TIMEOUT_CNT[1]"});
        if (isp_beats != beats_before) fail($sformatf("%s: %0d beats left with no row to send", step, isp_beats - beats_before));

        // no beat leaves, so the model's output frame is closed here
        void'(egress.parsers[0].take_frame());
        void'(egress.parsers[1].take_frame());
        egress.mark_absent(1);

        // camera 1's stopped frame ends at its next start of frame, and the next frames leave whole
        for (int c = 0; c < 2; c++) void'(short_frame(c, $realtime + 500, 2));
        wait_sources_idle(20000, step);
        wait_frames_out(frames_before + 1, 20000, step);
      end
      merger_finish(step);
      for (int c = 0; c < NUM_CAMERAS; c++)
        if (egress.timeouts[c] != ((part == 1 && c == 1) ? 1 : 0))
          fail($sformatf("%s: camera %0d timed out %0d times", step, c, egress.timeouts[c]));
      enable_irq(7'h00);
      bench_call(CMD_CLEAR_IRQ, "", 7'h7F);
    end
  endtask

  // output frame frame_index carries frame serial[c] + offset of every camera
  task automatic expect_in_step(input string what, input int frame_index, input int serial [NUM_CAMERAS], input int offset);
    realtime give_up = $realtime + 40000;
    int carried;
    while (!(egress.in_frame && egress.output_frames == frame_index) && $realtime < give_up) #100;
    if (!egress.in_frame || egress.output_frames != frame_index) begin
      fail($sformatf("%s: output frame %0d never started", what, frame_index));
      return;
    end
    for (int c = 0; c < NUM_CAMERAS; c++) begin
      carried = (egress.source[c] == null) ? -1 : egress.source[c].serial - serial[c];
      if (carried != offset)
        fail($sformatf("%s: output frame %0d carries camera %0d's frame %0d, expected %0d", what, frame_index, c, carried, offset));
    end
  endtask

  // Every camera sends frames of two lines every 20 us under a frame height of 3, so each frame ends at
  // the camera's next start of frame, and camera 5 starts its frames 150 ns before the others. In frame 0
  // camera 5 stops after line 0 and is made absent in row 1. Its frame 1 starts while output frame 0 is
  // still in progress, but only frame 0 is drained for it, so frame 1 and the later ones leave with the
  // others' frames. The last frames have three lines, so they end without a next start of frame.
  task automatic test_absent_camera_early_start();
    string what = "absent_camera_early_start";
    localparam int CAMERA = 5;
    localparam int FRAMES = 5;
    frame_spec spec;
    realtime first;
    realtime give_up;
    int frames_before;
    int serial [NUM_CAMERAS];
    bit [31:0] status;
    run_limit = $realtime + 200000;
    merger_setup(what, 3, 16'h0000, 5000);
    set_ctrl(1, 0, 8'hFF);
    egress.allow_timeout = 8'(1 << CAMERA);
    frames_before = frames_out();
    for (int c = 0; c < NUM_CAMERAS; c++) serial[c] = egress.parsers[c].serial;
    first = $realtime + 500;
    for (int k = 0; k < FRAMES; k++)
      for (int c = 0; c < NUM_CAMERAS; c++) begin
        spec = short_frame(c, first + 20000 * k + ((c == CAMERA) ? 0.0 : 150.0), (k == FRAMES - 1) ? 3 : 2);
        if (k == 0 && c == CAMERA) begin
          spec.stop_line = 1;
          spec.stop_beat = 0;
        end
      end

    for (int k = 0; k < FRAMES; k++) begin
      if (k == 1) begin
        // camera 5's start of frame 1 is taken before output frame 0 ends
        give_up = $realtime + 30000;
        while (egress.parsers[CAMERA].serial < serial[CAMERA] + 2 && $realtime < give_up) @(negedge rx_clk);
        read_reg(REG_STATUS, status);
        if (!status[2])
          fail($sformatf("bench: %s: STATUS.merger_busy was 0 when camera %0d started frame 1, so the case is not reached", what, CAMERA));
      end
      expect_in_step(what, frames_before + k, serial, k + 1);
      if (k == 1) begin
        if (egress.timeouts[CAMERA] != 1)
          fail($sformatf("%s: camera %0d timed out %0d times in output frame 0, expected once", what, CAMERA, egress.timeouts[CAMERA]));
        egress.allow_timeout = '0;
      end
    end
    wait_sources_idle(30000, what);
    wait_frames_out(frames_before + FRAMES, 30000, what);
    merger_finish(what);
    if (frames_out() != frames_before + FRAMES)
      fail($sformatf("%s: %0d output frames, expected %0d", what, frames_out() - frames_before, FRAMES));
    for (int c = 0; c < NUM_CAMERAS; c++)
      if (egress.timeouts[c] != ((c == CAMERA) ? 1 : 0))
        fail($sformatf("%s: camera %0d timed out %0d times", what, c, egress.timeouts[c]));
  endtask

  // Camera 3 sends its start of frame and embedded line and nothing more, so it is made absent in row 0
  // and its frame, still not open, is the one it drains. It is disabled for one output frame of the
  // others and enabled again while CTRL.run is 0. The re-enable ends the frame with no lines, and the
  // frame must be drained then, not start an output frame of camera 3 alone once run is set. The next
  // two frames of every camera then leave together.
  task automatic test_absent_camera_reenable();
    string what = "absent_camera_reenable";
    localparam int CAMERA = 3;
    localparam bit [7:0] OTHERS = ~(8'd1 << CAMERA);
    realtime first;
    int frames_before;
    int serial [NUM_CAMERAS];
    run_limit = $realtime + 200000;
    merger_setup(what, 2, 16'h0000, 5000);
    set_ctrl(1, 0, 8'hFF);
    egress.allow_timeout = 8'(1 << CAMERA);
    frames_before = frames_out();
    first = $realtime + 500;
    for (int c = 0; c < NUM_CAMERAS; c++) void'(short_frame(c, first, (c == CAMERA) ? 0 : 2));
    wait_sources_idle(20000, what);
    wait_frames_out(frames_before + 1, 30000, what);
    if (egress.timeouts[CAMERA] != 1)
      fail($sformatf("%s: camera %0d timed out %0d times in output frame 0, expected once", what, CAMERA, egress.timeouts[CAMERA]));
    egress.allow_timeout = '0;

    // one output frame without camera 3
    set_ctrl(1, 0, OTHERS);
    first = $realtime + 500;
    for (int c = 0; c < NUM_CAMERAS; c++) if (OTHERS[c]) void'(short_frame(c, first, 2));
    wait_sources_idle(20000, what);
    wait_frames_out(frames_before + 2, 30000, what);
    wait_ns(2000);
    expect_reg(REG_STATUS, 32'h0, {what, ": STATUS.merger_busy before the re-enable"}, 32'h4);

    // re-enabled while stopped
    set_ctrl(0, 0, OTHERS);
    set_ctrl(0, 0, 8'hFF);
    set_ctrl(1, 0, 8'hFF);
    wait_ns(2000);
    expect_reg(REG_STATUS, 32'h0, {what, ": STATUS.merger_busy with no frame but camera 3's frame of no lines"}, 32'h4);

    for (int c = 0; c < NUM_CAMERAS; c++) serial[c] = egress.parsers[c].serial;
    first = $realtime + 500;
    for (int k = 0; k < 2; k++)
      for (int c = 0; c < NUM_CAMERAS; c++) void'(short_frame(c, first + 25000 * k, 2));
    for (int k = 0; k < 2; k++) expect_in_step(what, frames_before + 2 + k, serial, k + 1);
    wait_sources_idle(30000, what);
    wait_frames_out(frames_before + 4, 30000, what);
    merger_finish(what);
    if (frames_out() != frames_before + 4)
      fail($sformatf("%s: %0d output frames, expected 4", what, frames_out() - frames_before));
    for (int c = 0; c < NUM_CAMERAS; c++)
      if (egress.timeouts[c] != ((c == CAMERA) ? 1 : 0))
        fail($sformatf("%s: camera %0d timed out %0d times", what, c, egress.timeouts[c]));
  endtask

  // Every camera sends frames of two lines every 8 line times at the sensor rate under a frame height of
  // 3, so each frame ends at the camera's next start of frame, and camera 2 starts its frames 1.5 line
  // times before the others. Camera 2 loses the start of frame n + 1: frame n takes that embedded line as
  // its line 2 and ends there, and the two lines after it are dropped. Camera 2 then has no frame for
  // output frame 1 and times out in it, and it starts frame n + 2 while output frame 1 is in progress.
  // Frame n + 2 and the later ones must leave with the others' frames, not be drained. The last frames
  // have three lines, so they end without a next start of frame.
  task automatic test_lead_camera_lost_start();
    string what = "lead_camera_lost_start";
    localparam int CAMERA = 2;
    localparam int FRAMES = 5;
    frame_spec spec;
    realtime first;
    realtime lead;
    realtime give_up;
    int frames_before;
    int serial [NUM_CAMERAS];
    bit [31:0] status;
    run_limit = $realtime + 450000;
    merger_setup(what, 3, 16'h0000, 22000);
    set_ctrl(1, 0, 8'hFF);
    frames_before = frames_out();
    for (int c = 0; c < NUM_CAMERAS; c++) serial[c] = egress.parsers[c].serial;
    lead = 16500 * core_period;
    first = $realtime + 500;
    for (int k = 0; k < FRAMES; k++)
      for (int c = 0; c < NUM_CAMERAS; c++) begin
        spec = sensor_frame(c, first + 8 * k * line_time() + ((c == CAMERA) ? 0.0 : lead), (k == FRAMES - 1) ? 3 : 2);
        if (k == 1 && c == CAMERA) spec.drop_tuser = 1;
      end

    // frame n + k of each camera in output frame k, none of camera 2 in output frame 1
    for (int k = 0; k < FRAMES; k++) begin
      if (k == 2) begin
        give_up = $realtime + 8 * line_time();
        while (egress.parsers[CAMERA].serial < serial[CAMERA] + 2 && $realtime < give_up) @(negedge rx_clk);
        read_reg(REG_STATUS, status);
        if (egress.parsers[CAMERA].serial < serial[CAMERA] + 2 || !status[2])
          fail($sformatf("bench: %s: STATUS.merger_busy was 0 when camera %0d started frame n + 2, so the case is not reached", what, CAMERA));
      end

      // polled every cycle, because a wrong frame also fails in the model from the first beat on
      give_up = $realtime + 10 * line_time();
      while (!(egress.in_frame && egress.output_frames == frames_before + k) && $realtime < give_up) @(posedge isp_clk);
      if (!egress.in_frame || egress.output_frames != frames_before + k) begin
        fail($sformatf("%s: output frame %0d never started", what, k));
        break;
      end
      for (int c = 0; c < NUM_CAMERAS; c++) begin
        int expected = (c == CAMERA && k == 1) ? -1 : k;
        int carried = -1;
        if (egress.source[c] != null) begin
          carried = egress.source[c].serial - serial[c] - 1;
          // camera 2's frame n + 1 has no serial, its start being lost
          if (c == CAMERA && carried > 0) carried++;
        end
        if (carried != expected)
          fail($sformatf("%s: output frame %0d carries %s of camera %0d, expected %s", what, k,
                         (carried < 0) ? "no frame" : $sformatf("frame n + %0d", carried), c,
                         (expected < 0) ? "no frame" : $sformatf("frame n + %0d", expected)));
      end

      // camera 2 may time out only in output frame 1
      if (k == 0) begin
        give_up = $realtime + 10 * line_time();
        while (!(egress.output_frames > frames_before || egress.row == 2) && $realtime < give_up) #100;
        if (egress.output_frames == frames_before && egress.row != 2) fail($sformatf("%s: output frame 0 never reached row 2", what));
        egress.allow_timeout = 8'(1 << CAMERA);
      end
      if (k == 1) begin
        if (egress.timeouts[CAMERA] != 1)
          fail($sformatf("%s: camera %0d timed out %0d times in output frame 1, expected once", what, CAMERA, egress.timeouts[CAMERA]));
        egress.allow_timeout = '0;
      end
    end
    wait_sources_idle(6 * line_time(), what);
    wait_frames_out(frames_before + FRAMES, 2 * line_time(), what);
    merger_finish(what);
    if (frames_out() != frames_before + FRAMES)
      fail($sformatf("%s: %0d output frames, expected %0d", what, frames_out() - frames_before, FRAMES));
    for (int c = 0; c < NUM_CAMERAS; c++)
      if (egress.timeouts[c] != ((c == CAMERA) ? 1 : 0))
        fail($sformatf("%s: camera %0d timed out %0d times", what, c, egress.timeouts[c]));
    expect_reg(timeout_cnt_reg(CAMERA), 32'd1, $sformatf("%s: TIMEOUT_CNT[%0d]", what, CAMERA));
    expect_reg(height_err_reg(CAMERA), 32'd2, $sformatf("%s: HEIGHT_ERR[%0d]", what, CAMERA));
  endtask

  // Every camera sends frames of two lines every 8 line times at the sensor rate under a frame height of
  // 3, so each frame ends at the camera's next start of frame, and camera 6 starts its frames 4.5 line
  // times after the others. It is made absent in row 0 of each output frame before it has started a
  // frame, and that frame opens once the others' last row with a line has left. It stores its line 0
  // while the output frame still waits for the others' frames to end, more than a row timeout after its
  // start of frame, so it is the frame drained there, and camera 6 is blank in every output frame while
  // the others never time out. The last frames have
  // three lines and end at the frame height, so output frame 3 ends before camera 6's last frame opens.
  // That frame is held and goes out alone in output frame 4, where the others, with no frame, time out.
  task automatic test_late_camera_drain();
    string what = "late_camera_drain";
    localparam int CAMERA = 6;
    localparam int FRAMES = 4;
    camera_frame late;
    realtime first;
    realtime lag;
    realtime give_up;
    int frames_before;
    int serial [NUM_CAMERAS];
    bit others_ended;
    bit [31:0] status;
    run_limit = $realtime + 500000;
    merger_setup(what, 3, 16'h0000, 22000);
    set_ctrl(1, 0, 8'hFF);
    egress.allow_timeout = 8'(1 << CAMERA);
    frames_before = frames_out();
    for (int c = 0; c < NUM_CAMERAS; c++) serial[c] = egress.parsers[c].serial;
    lag = 4.5 * line_time();
    first = $realtime + 500;
    for (int k = 0; k < FRAMES; k++)
      for (int c = 0; c < NUM_CAMERAS; c++)
        void'(sensor_frame(c, first + 8 * k * line_time() + ((c == CAMERA) ? lag : 0.0), (k == FRAMES - 1) ? 3 : 2));

    // frame n + k of the others in output frame k, then camera 6's frame n + 3 alone
    for (int k = 0; k <= FRAMES; k++) begin
      give_up = $realtime + 10 * line_time();
      while (!(egress.in_frame && egress.output_frames == frames_before + k) && $realtime < give_up) @(posedge isp_clk);
      if (!egress.in_frame || egress.output_frames != frames_before + k) begin
        fail($sformatf("%s: output frame %0d never started", what, k));
        break;
      end
      for (int c = 0; c < NUM_CAMERAS; c++) begin
        int expected = (c == CAMERA) ? -1 : k;
        int carried = (egress.source[c] == null) ? -1 : egress.source[c].serial - serial[c] - 1;
        if (k == FRAMES) expected = (c == CAMERA) ? FRAMES - 1 : -1;
        if (carried != expected)
          fail($sformatf("%s: output frame %0d carries %s of camera %0d, expected %s", what, k,
                         (carried < 0) ? "no frame" : $sformatf("frame n + %0d", carried), c,
                         (expected < 0) ? "no frame" : $sformatf("frame n + %0d", expected)));
      end
      if (k == FRAMES) break;
      if (egress.parsers[CAMERA].serial > serial[CAMERA] + k)
        fail($sformatf("bench: %s: camera %0d started frame n + %0d before row 0 of output frame %0d left, so the case is not reached",
                       what, CAMERA, k, k));

      // line 0 of camera 6's frame stored before the output frame ends
      if (k < FRAMES - 1) begin
        give_up = $realtime + 8 * line_time();
        late = egress.parsers[CAMERA].current;
        while (!(late != null && late.serial == serial[CAMERA] + k + 1 && late.lines > 0) && $realtime < give_up) begin
          @(negedge rx_clk);
          late = egress.parsers[CAMERA].current;
        end
        read_reg(REG_STATUS, status);
        others_ended = 0;
        for (int c = 0; c < NUM_CAMERAS; c++)
          if (c != CAMERA && (egress.parsers[c].serial != serial[c] + k + 1 || egress.parsers[c].current.ended))
            others_ended = 1;
        if (late == null || late.serial != serial[CAMERA] + k + 1 || late.lines == 0)
          fail($sformatf("bench: %s: camera %0d never stored line 0 of frame n + %0d", what, CAMERA, k));
        else if (egress.output_frames != frames_before + k || egress.line_row_time == 0 || late.open_time <= egress.line_row_time)
          fail($sformatf("bench: %s: camera %0d opened frame n + %0d at %0.0f ns, before output frame %0d's last row with a line had left, so the case is not reached",
                         what, CAMERA, k, late.open_time, k));
        else if (!status[2] || others_ended)
          fail($sformatf("bench: %s: output frame %0d had ended when camera %0d stored line 0 of frame n + %0d, so the case is not reached",
                         what, k, CAMERA, k));
      end

      // output frame 3 takes its last row before camera 6's frame n + 3 opens
      if (k == FRAMES - 1) begin
        give_up = $realtime + 4 * line_time();
        while (egress.row < 2 && $realtime < give_up) @(posedge isp_clk);
        late = egress.parsers[CAMERA].current;
        if (egress.row != 2 || late == null || late.serial != serial[CAMERA] + FRAMES || late.is_open)
          fail($sformatf("bench: %s: camera %0d's frame n + %0d had opened or not started when output frame %0d's last row began, so the case is not reached",
                         what, CAMERA, FRAMES - 1, k));
        expect_reg(REG_STATUS, 32'h0, {what, ": STATUS.merger_busy once output frame 3's last row has begun"}, 32'h4);
        for (int c = 0; c < NUM_CAMERAS; c++)
          expect_reg(timeout_cnt_reg(c), (c == CAMERA) ? FRAMES : 0, $sformatf("%s: TIMEOUT_CNT[%0d] after output frame 3", what, c));
        egress.allow_timeout = 8'hFF;
      end
    end
    wait_sources_idle(4 * line_time(), what);
    wait_frames_out(frames_before + FRAMES + 1, 4 * line_time(), what);
    merger_finish(what);
    if (frames_out() != frames_before + FRAMES + 1)
      fail($sformatf("%s: %0d output frames, expected %0d", what, frames_out() - frames_before, FRAMES + 1));
    for (int c = 0; c < NUM_CAMERAS; c++)
      if (egress.timeouts[c] != ((c == CAMERA) ? FRAMES : 1))
        fail($sformatf("%s: camera %0d timed out %0d times", what, c, egress.timeouts[c]));
    expect_reg(timeout_cnt_reg(CAMERA), FRAMES, $sformatf("%s: TIMEOUT_CNT[%0d]", what, CAMERA));
  endtask

  // Every camera sends frames of two lines every 8 line times at the sensor rate under a frame height of
  // 3, so each frame ends at the camera's next start of frame, and camera 4 starts its frames 21,450
  // cycles (1.95 line times) before the others, more than its embedded line and line 0 take. Camera 4
  // loses the start of frame n + 1, so frame n ends at its line 2 and camera 4 times out in output frame
  // 1. It starts frame n + 2 and stores that frame's line 0 while output frame 1 still waits for the
  // others' frames to end. Frame n + 2 must be held for output frame 2 and leave with the others' frames,
  // not be drained. Four frames keep the run short, the last with three lines.
  task automatic test_long_lead_lost_start();
    string what = "long_lead_lost_start";
    localparam int CAMERA = 4;
    localparam int FRAMES = 4;
    frame_spec spec;
    camera_frame early;
    realtime first;
    realtime lead;
    realtime give_up;
    int frames_before;
    int serial [NUM_CAMERAS];
    bit others_ended;
    bit [31:0] status;
    run_limit = $realtime + 400000;

    // the reset brings the core clock back to pll_a, also after a run in mode B
    core_period = pll_a_period;
    merger_setup(what, 3, 16'h0000, 22000);
    set_ctrl(1, 0, 8'hFF);
    frames_before = frames_out();
    for (int c = 0; c < NUM_CAMERAS; c++) serial[c] = egress.parsers[c].serial;
    lead = 21450 * core_period;
    first = $realtime + 500;
    for (int k = 0; k < FRAMES; k++)
      for (int c = 0; c < NUM_CAMERAS; c++) begin
        spec = sensor_frame(c, first + 8 * k * line_time() + ((c == CAMERA) ? 0.0 : lead), (k == FRAMES - 1) ? 3 : 2);
        if (k == 1 && c == CAMERA) spec.drop_tuser = 1;
      end

    // frame n + k of each camera in output frame k, none of camera 4 in output frame 1
    for (int k = 0; k < FRAMES; k++) begin
      if (k == 2) begin
        give_up = $realtime + 8 * line_time();
        while (egress.parsers[CAMERA].serial < serial[CAMERA] + 2 && $realtime < give_up) @(negedge rx_clk);
        read_reg(REG_STATUS, status);
        if (egress.parsers[CAMERA].serial < serial[CAMERA] + 2 || !status[2])
          fail($sformatf("bench: %s: STATUS.merger_busy was 0 when camera %0d started frame n + 2, so the case is not reached", what, CAMERA));

        // line 0 of frame n + 2 stored before output frame 1 ends
        give_up = $realtime + 3 * line_time();
        early = egress.parsers[CAMERA].current;
        while (!(early != null && early.serial == serial[CAMERA] + 2 && early.lines > 0) && $realtime < give_up) begin
          @(negedge rx_clk);
          early = egress.parsers[CAMERA].current;
        end
        read_reg(REG_STATUS, status);
        others_ended = 0;
        for (int c = 0; c < NUM_CAMERAS; c++)
          if (c != CAMERA && (egress.parsers[c].serial != serial[c] + 2 || egress.parsers[c].current.ended))
            others_ended = 1;
        if (early == null || early.serial != serial[CAMERA] + 2 || early.lines == 0)
          fail($sformatf("bench: %s: camera %0d never stored line 0 of frame n + 2", what, CAMERA));
        else if (!status[2] || others_ended || egress.output_frames != frames_before + 1)
          fail($sformatf("bench: %s: output frame 1 had ended when camera %0d stored line 0 of frame n + 2, so the case is not reached",
                         what, CAMERA));
      end

      // polled every cycle, because a wrong frame also fails in the model from the first beat on
      give_up = $realtime + 10 * line_time();
      while (!(egress.in_frame && egress.output_frames == frames_before + k) && $realtime < give_up) @(posedge isp_clk);
      if (!egress.in_frame || egress.output_frames != frames_before + k) begin
        fail($sformatf("%s: output frame %0d never started", what, k));
        break;
      end
      for (int c = 0; c < NUM_CAMERAS; c++) begin
        int expected = (c == CAMERA && k == 1) ? -1 : k;
        int carried = -1;
        if (egress.source[c] != null) begin
          carried = egress.source[c].serial - serial[c] - 1;
          // camera 4's frame n + 1 has no serial, its start being lost
          if (c == CAMERA && carried > 0) carried++;
        end
        if (carried != expected)
          fail($sformatf("%s: output frame %0d carries %s of camera %0d, expected %s", what, k,
                         (carried < 0) ? "no frame" : $sformatf("frame n + %0d", carried), c,
                         (expected < 0) ? "no frame" : $sformatf("frame n + %0d", expected)));
      end

      // camera 4 may time out only in output frame 1
      if (k == 0) begin
        give_up = $realtime + 10 * line_time();
        while (!(egress.output_frames > frames_before || egress.row == 2) && $realtime < give_up) #100;
        if (egress.output_frames == frames_before && egress.row != 2) fail($sformatf("%s: output frame 0 never reached row 2", what));
        egress.allow_timeout = 8'(1 << CAMERA);
      end
      if (k == 1) begin
        if (egress.timeouts[CAMERA] != 1)
          fail($sformatf("%s: camera %0d timed out %0d times in output frame 1, expected once", what, CAMERA, egress.timeouts[CAMERA]));
        egress.allow_timeout = '0;
      end
    end
    wait_sources_idle(6 * line_time(), what);
    wait_frames_out(frames_before + FRAMES, 2 * line_time(), what);
    merger_finish(what);
    if (frames_out() != frames_before + FRAMES)
      fail($sformatf("%s: %0d output frames, expected %0d", what, frames_out() - frames_before, FRAMES));
    for (int c = 0; c < NUM_CAMERAS; c++)
      if (egress.timeouts[c] != ((c == CAMERA) ? 1 : 0))
        fail($sformatf("%s: camera %0d timed out %0d times", what, c, egress.timeouts[c]));
    expect_reg(timeout_cnt_reg(CAMERA), 32'd1, $sformatf("%s: TIMEOUT_CNT[%0d]", what, CAMERA));
    expect_reg(height_err_reg(CAMERA), 32'd2, $sformatf("%s: HEIGHT_ERR[%0d]", what, CAMERA));
  endtask

  // camera c's first word of row 0 in each output frame, 0 where the line is blank; the tests that
  // watch it hold isp_tready high, so every beat seen is taken
  bit row_words_watch = 0;
  bit [35:0] row_words [NUM_CAMERAS][$];

  always @(negedge isp_clk)
    if (row_words_watch && isp_tvalid === 1'b1 && isp_tuser === 1'b1 && !$isunknown(isp_tdest))
      row_words[isp_tdest].push_back(isp_tdata);

  function automatic bit [35:0] first_word(frame_spec spec);
    bit [23:0] beat0 = spec.active_beat(0, 0);
    bit [23:0] beat1 = spec.active_beat(0, 1);
    return pack_pixels(beat0[11:0], beat0[23:12], beat1[11:0]);
  endfunction

  // every camera outside skip is in its frame serial[c] + offset and has not ended it
  function automatic bit frames_running(bit [7:0] skip, int serial [NUM_CAMERAS], int offset);
    for (int c = 0; c < NUM_CAMERAS; c++)
      if (!skip[c] && (egress.parsers[c].serial != serial[c] + offset || egress.parsers[c].current.ended)) return 0;
    return 1;
  endfunction

  // output frame k carries camera c's frame expected[k], or a blank row 0 where it is null
  task automatic expect_row_words(input string what, input int c, input frame_spec expected [$]);
    if (row_words[c].size() != expected.size())
      fail($sformatf("%s: camera %0d sent row 0 in %0d output frames, expected %0d", what, c, row_words[c].size(), expected.size()));
    foreach (expected[k]) begin
      bit [35:0] word = (expected[k] == null) ? 36'd0 : first_word(expected[k]);
      if (k < row_words[c].size() && row_words[c][k] != word)
        fail($sformatf("%s: output frame %0d starts camera %0d's row 0 with %09h, expected %09h (%s)", what, k, c,
                       row_words[c][k], word, (expected[k] == null) ? "blank" : "line 0 of its frame"));
    end
  endtask

  // Every camera sends frames of six lines every 7.5 line times at the sensor rate under a frame height
  // of 6, so each frame ends at the frame height. Camera 1 has line delay 0, the others 2, and camera 1
  // starts its frames 3 line times before the others. It loses the start of frame n + 1, whose seven
  // lines are dropped, so it times out in output frame 1 and starts frame n + 2 while that output frame
  // is in progress. Frame n + 2 opens about one line time after its start of frame and is held for
  // ROW_TIMEOUT plus two line times from it, which outlasts output frame 1. It and frame n + 3 must
  // leave with the others' frames.
  task automatic test_lead_delay_lost_start();
    string what = "lead_delay_lost_start";
    localparam int CAMERA = 1;
    localparam int FRAMES = 4;
    frame_spec spec;
    frame_spec sent [$];
    camera_frame early;
    realtime first;
    realtime lead;
    realtime give_up;
    int frames_before;
    int serial [NUM_CAMERAS];
    bit [31:0] status;
    run_limit = $realtime + 450000;

    // the reset brings the core clock back to pll_a, also after a run in mode B
    core_period = pll_a_period;
    merger_setup(what, 6, 16'hAAA2, 22000);
    set_ctrl(1, 0, 8'hFF);
    frames_before = frames_out();
    for (int c = 0; c < NUM_CAMERAS; c++) begin
      serial[c] = egress.parsers[c].serial;
      row_words[c].delete();
    end
    row_words_watch = 1;
    lead = 33000 * core_period;
    first = $realtime + 500;
    for (int k = 0; k < FRAMES; k++)
      for (int c = 0; c < NUM_CAMERAS; c++) begin
        spec = sensor_frame(c, first + 82500 * k * core_period + ((c == CAMERA) ? 0.0 : lead), 6);
        if (c != CAMERA) continue;
        if (k == 1) spec.drop_tuser = 1;
        sent.push_back((k == 1) ? null : spec);
      end

    for (int k = 0; k < FRAMES; k++) begin
      // frame n + 2 is open ROW_TIMEOUT cycles after its start of frame, while the others' frames
      // n + 1 keep output frame 1 in progress
      if (k == 2) begin
        give_up = $realtime + 8 * line_time();
        while (egress.parsers[CAMERA].serial < serial[CAMERA] + 2 && $realtime < give_up) @(negedge rx_clk);
        early = egress.parsers[CAMERA].current;
        wait_until(early.started + 23000 * core_period);
        read_reg(REG_STATUS, status);
        if (!early.is_open || !status[2] || !frames_running(8'(1 << CAMERA), serial, 2))
          fail($sformatf("bench: %s: output frame 1 had ended or camera %0d's frame n + 2 was not open 23,000 cycles after its start of frame, so the case is not reached",
                         what, CAMERA));
      end

      // the cameras with line delay 2 join at row 2
      give_up = $realtime + 10 * line_time();
      while (!(egress.in_frame && egress.output_frames == frames_before + k && egress.row >= 2) && $realtime < give_up) #100;
      if (!egress.in_frame || egress.output_frames != frames_before + k) begin
        fail($sformatf("%s: output frame %0d never reached row 2", what, k));
        break;
      end
      for (int c = 0; c < NUM_CAMERAS; c++) begin
        int expected = (c == CAMERA && k == 1) ? -1 : k;
        int carried = -1;
        if (egress.source[c] != null) begin
          carried = egress.source[c].serial - serial[c] - 1;
          // camera 1's frame n + 1 has no serial, its start being lost
          if (c == CAMERA && carried > 0) carried++;
        end
        if (carried != expected)
          fail($sformatf("%s: output frame %0d carries %s of camera %0d, expected %s", what, k,
                         (carried < 0) ? "no frame" : $sformatf("frame n + %0d", carried), c,
                         (expected < 0) ? "no frame" : $sformatf("frame n + %0d", expected)));
      end

      // camera 1 may time out only in row 0 of output frame 1
      if (k == 0) egress.allow_timeout = 8'(1 << CAMERA);
      if (k == 1) begin
        if (egress.timeouts[CAMERA] != 1)
          fail($sformatf("%s: camera %0d timed out %0d times in output frame 1, expected once", what, CAMERA, egress.timeouts[CAMERA]));
        egress.allow_timeout = '0;
      end
    end
    wait_sources_idle(8 * line_time(), what);
    wait_frames_out(frames_before + FRAMES, 2 * line_time(), what);
    merger_finish(what);
    row_words_watch = 0;
    if (frames_out() != frames_before + FRAMES)
      fail($sformatf("%s: %0d output frames, expected %0d", what, frames_out() - frames_before, FRAMES));
    for (int c = 0; c < NUM_CAMERAS; c++)
      if (egress.timeouts[c] != ((c == CAMERA) ? 1 : 0))
        fail($sformatf("%s: camera %0d timed out %0d times", what, c, egress.timeouts[c]));
    expect_row_words(what, CAMERA, sent);
    expect_reg(timeout_cnt_reg(CAMERA), 32'd1, $sformatf("%s: TIMEOUT_CNT[%0d]", what, CAMERA));
    expect_reg(height_err_reg(CAMERA), 32'd7, $sformatf("%s: HEIGHT_ERR[%0d]", what, CAMERA));
  endtask

  // Every camera sends frames of two lines every 8 line times at the sensor rate under a frame height
  // of 3 and line delay 0, so each frame ends at the camera's next start of frame. Camera 5 starts its
  // frames 1.5 line times before the others and camera 2 five line times after them. Camera 2 times out
  // in every output frame, and each of its frames, started while it is absent, is held ROW_TIMEOUT
  // cycles and drained. Camera 5 loses the start of frame n + 1 and times out in output frame 1, and its
  // frame n + 2 starts there 16,500 cycles after camera 2's frame n + 1, inside that frame's hold, and
  // opens before the output frame ends. Its own hold outlasts output frame 1, so frames n + 2 and n + 3
  // of camera 5 must leave with the others' frames. The last frames have three lines and end at the
  // frame height, and camera 2 sends one frame fewer, so nothing is left for an output frame of its own.
  task automatic test_shared_hold_lost_start();
    string what = "shared_hold_lost_start";
    localparam int CAMERA = 5;
    localparam int LATE = 2;
    localparam int FRAMES = 4;
    frame_spec spec;
    frame_spec sent [$];
    frame_spec blank [$];
    camera_frame held;
    camera_frame early;
    realtime first;
    realtime give_up;
    realtime offset;
    int frames_before;
    int serial [NUM_CAMERAS];
    bit [31:0] status;
    run_limit = $realtime + 400000;

    // the reset brings the core clock back to pll_a, also after a run in mode B
    core_period = pll_a_period;
    merger_setup(what, 3, 16'h0000, 22000);
    set_ctrl(1, 0, 8'hFF);
    egress.allow_timeout = 8'(1 << LATE);
    frames_before = frames_out();
    for (int c = 0; c < NUM_CAMERAS; c++) begin
      serial[c] = egress.parsers[c].serial;
      row_words[c].delete();
    end
    row_words_watch = 1;
    first = $realtime + 500;
    for (int k = 0; k < FRAMES; k++)
      for (int c = 0; c < NUM_CAMERAS; c++) begin
        int last = (c == LATE) ? FRAMES - 2 : FRAMES - 1;
        if (k > last) continue;
        offset = (c == CAMERA) ? 0.0 : (c == LATE) ? 71500 * core_period : 16500 * core_period;
        spec = sensor_frame(c, first + 8 * k * line_time() + offset, (k == last) ? 3 : 2);
        if (c == CAMERA) begin
          if (k == 1) spec.drop_tuser = 1;
          sent.push_back((k == 1) ? null : spec);
          blank.push_back(null);
        end
      end

    for (int k = 0; k < FRAMES; k++) begin
      // camera 5's frame n + 2 starts inside camera 2's hold and opens before output frame 1 ends
      if (k == 2) begin
        give_up = $realtime + 8 * line_time();
        while (egress.parsers[CAMERA].serial < serial[CAMERA] + 2 && $realtime < give_up) @(negedge rx_clk);
        early = egress.parsers[CAMERA].current;
        held = egress.parsers[LATE].current;
        if (held.serial != serial[LATE] + 2 || early.started - held.started >= 22000 * core_period)
          fail($sformatf("bench: %s: camera %0d started frame n + 2 outside the hold of camera %0d's frame n + 1, so the case is not reached",
                         what, CAMERA, LATE));
        while (!early.is_open && $realtime < give_up) @(negedge rx_clk);
        read_reg(REG_STATUS, status);
        if (!early.is_open || !status[2] || !frames_running(8'(1 << CAMERA | 1 << LATE), serial, 2))
          fail($sformatf("bench: %s: output frame 1 had ended when camera %0d opened frame n + 2, so the case is not reached", what, CAMERA));
      end

      give_up = $realtime + 10 * line_time();
      while (!(egress.in_frame && egress.output_frames == frames_before + k && egress.row >= 1) && $realtime < give_up) #100;
      if (!egress.in_frame || egress.output_frames != frames_before + k) begin
        fail($sformatf("%s: output frame %0d never reached row 1", what, k));
        break;
      end
      for (int c = 0; c < NUM_CAMERAS; c++) begin
        int expected = (c == LATE || (c == CAMERA && k == 1)) ? -1 : k;
        int carried = -1;
        if (egress.source[c] != null) begin
          carried = egress.source[c].serial - serial[c] - 1;
          // camera 5's frame n + 1 has no serial, its start being lost
          if (c == CAMERA && carried > 0) carried++;
        end
        if (carried != expected)
          fail($sformatf("%s: output frame %0d carries %s of camera %0d, expected %s", what, k,
                         (carried < 0) ? "no frame" : $sformatf("frame n + %0d", carried), c,
                         (expected < 0) ? "no frame" : $sformatf("frame n + %0d", expected)));
      end

      // camera 5 may time out only in row 0 of output frame 1
      if (k == 0) egress.allow_timeout = 8'(1 << LATE | 1 << CAMERA);
      if (k == 1) begin
        if (egress.timeouts[CAMERA] != 1)
          fail($sformatf("%s: camera %0d timed out %0d times in output frame 1, expected once", what, CAMERA, egress.timeouts[CAMERA]));
        egress.allow_timeout = 8'(1 << LATE);
      end
    end
    wait_sources_idle(6 * line_time(), what);
    wait_frames_out(frames_before + FRAMES, 2 * line_time(), what);
    merger_finish(what);
    row_words_watch = 0;
    if (frames_out() != frames_before + FRAMES)
      fail($sformatf("%s: %0d output frames, expected %0d", what, frames_out() - frames_before, FRAMES));
    for (int c = 0; c < NUM_CAMERAS; c++)
      if (egress.timeouts[c] != ((c == CAMERA) ? 1 : (c == LATE) ? FRAMES : 0))
        fail($sformatf("%s: camera %0d timed out %0d times", what, c, egress.timeouts[c]));
    expect_row_words(what, CAMERA, sent);
    expect_row_words(what, LATE, blank);
    expect_reg(timeout_cnt_reg(CAMERA), 32'd1, $sformatf("%s: TIMEOUT_CNT[%0d]", what, CAMERA));
    expect_reg(timeout_cnt_reg(LATE), FRAMES, $sformatf("%s: TIMEOUT_CNT[%0d]", what, LATE));
    expect_reg(height_err_reg(CAMERA), 32'd2, $sformatf("%s: HEIGHT_ERR[%0d]", what, CAMERA));
  endtask

  // Every camera starts a frame every 88,000 cycles under a frame height of 8. The embedded line has 86
  // beats and line 0 starts 1,400 cycles after it, so each frame of six lines ends at the next start of
  // frame. Camera 6 has line delay 0, the others 2, and camera 6 starts its frames 3 line times before
  // the others. It loses the start of frame n + 1, whose embedded line and line 0 end frame n at the
  // frame height, so it times out in output frame 1 and starts frame n + 2 while that output frame is in
  // progress. Frame n + 2 opens about 2,300 cycles after its start of frame, far sooner than a line
  // time, and must still be held for output frame 2 and leave with the others' frames. The last frames
  // have eight lines.
  task automatic test_short_embedded_lost_start();
    string what = "short_embedded_lost_start";
    localparam int CAMERA = 6;
    localparam int FRAMES = 3;
    localparam int TIMEOUT = 22000;
    frame_spec spec;
    frame_spec sent [$];
    camera_frame early;
    realtime first;
    realtime lead;
    realtime opening;
    realtime give_up;
    int frames_before;
    int serial [NUM_CAMERAS];
    bit [31:0] status;
    run_limit = $realtime + 400000;

    // the reset brings the core clock back to pll_a, also after a run in mode B
    core_period = pll_a_period;
    merger_setup(what, 8, 16'h8AAA, TIMEOUT);
    set_ctrl(1, 0, 8'hFF);
    frames_before = frames_out();
    for (int c = 0; c < NUM_CAMERAS; c++) begin
      serial[c] = egress.parsers[c].serial;
      row_words[c].delete();
    end
    row_words_watch = 1;
    lead = 33000 * core_period;
    first = $realtime + 500;
    for (int k = 0; k < FRAMES; k++)
      for (int c = 0; c < NUM_CAMERAS; c++) begin
        spec = sensor_frame(c, first + 88000 * k * core_period + ((c == CAMERA) ? 0.0 : lead), (k == FRAMES - 1) ? 8 : 6);
        spec.embedded_beats = EMBEDDED_BEATS;
        spec.line_zero_start = 2260 * core_period;
        if (c != CAMERA) continue;
        if (k == 1) spec.drop_tuser = 1;
        sent.push_back((k == 1) ? null : spec);
      end

    for (int k = 0; k < FRAMES; k++) begin
      // Frame n + 2 opens within a line time of its start of frame, and output frame 1 must still be in
      // progress once ROW_TIMEOUT plus twice that opening time have passed since the start of frame. It
      // is checked 1,000 cycles later to cover the ingress latency.
      if (k == 2) begin
        give_up = $realtime + 8 * line_time();
        while (egress.parsers[CAMERA].serial < serial[CAMERA] + 2 && $realtime < give_up) @(negedge rx_clk);
        early = egress.parsers[CAMERA].current;
        while (!early.is_open && $realtime < give_up) @(negedge rx_clk);
        opening = early.open_time - early.started;
        if (early.serial != serial[CAMERA] + 2 || !early.is_open || opening >= line_time()) begin
          fail($sformatf("bench: %s: camera %0d's frame n + 2 did not open within a line time of its start of frame, so the case is not reached",
                         what, CAMERA));
        end else begin
          wait_until(early.started + (TIMEOUT + 1000) * core_period + 2 * opening);
          read_reg(REG_STATUS, status);
          if (!status[2] || !frames_running(8'(1 << CAMERA), serial, 2))
            fail($sformatf("bench: %s: output frame 1 had ended %0.0f ns after camera %0d's frame n + 2 started, so the case is not reached",
                           what, $realtime - early.started, CAMERA));
        end
      end

      // the cameras with line delay 2 join at row 2
      give_up = $realtime + 16 * line_time();
      while (!(egress.in_frame && egress.output_frames == frames_before + k && egress.row >= 2) && $realtime < give_up) #100;
      if (!egress.in_frame || egress.output_frames != frames_before + k) begin
        fail($sformatf("%s: output frame %0d never reached row 2", what, k));
        break;
      end
      for (int c = 0; c < NUM_CAMERAS; c++) begin
        int expected = (c == CAMERA && k == 1) ? -1 : k;
        int carried = -1;
        if (egress.source[c] != null) begin
          carried = egress.source[c].serial - serial[c] - 1;
          // camera 6's frame n + 1 has no serial, its start being lost
          if (c == CAMERA && carried > 0) carried++;
        end
        if (carried != expected)
          fail($sformatf("%s: output frame %0d carries %s of camera %0d, expected %s", what, k,
                         (carried < 0) ? "no frame" : $sformatf("frame n + %0d", carried), c,
                         (expected < 0) ? "no frame" : $sformatf("frame n + %0d", expected)));
      end

      // Camera 6 may time out in row 0 of output frame 1. It stays allowed to, so that a second timeout
      // is counted and reported below rather than stopping the model at row 0 of output frame 2.
      if (k == 0) egress.allow_timeout = 8'(1 << CAMERA);
      if (k == 1 && egress.timeouts[CAMERA] != 1)
        fail($sformatf("%s: camera %0d timed out %0d times in output frame 1, expected once", what, CAMERA, egress.timeouts[CAMERA]));
    end
    wait_sources_idle(10 * line_time(), what);
    wait_frames_out(frames_before + FRAMES, 2 * line_time(), what);
    merger_finish(what);
    row_words_watch = 0;
    if (frames_out() != frames_before + FRAMES)
      fail($sformatf("%s: %0d output frames, expected %0d", what, frames_out() - frames_before, FRAMES));
    for (int c = 0; c < NUM_CAMERAS; c++)
      if (egress.timeouts[c] != ((c == CAMERA) ? 1 : 0))
        fail($sformatf("%s: camera %0d timed out %0d times", what, c, egress.timeouts[c]));
    expect_row_words(what, CAMERA, sent);
    for (int c = 0; c < NUM_CAMERAS; c++)
      expect_reg(timeout_cnt_reg(c), (c == CAMERA) ? 1 : 0, $sformatf("%s: TIMEOUT_CNT[%0d]", what, c));

    // the lost embedded line is line 6 of frame n, short, and lines 1 to 5 of frame n + 1 are dropped
    expect_reg(len_err_reg(CAMERA), 32'd1, $sformatf("%s: LEN_ERR[%0d]", what, CAMERA));
    expect_reg(height_err_reg(CAMERA), 32'd5, $sformatf("%s: HEIGHT_ERR[%0d]", what, CAMERA));
  endtask

  // one process per run keeps each compiled body small
  initial begin
    #1;
    if (test_name == "workload_a") begin
      test_workload(0);
      test_finished = 1;
      -> test_done_event;
    end
  end

  initial begin
    #1;
    if (test_name == "workload_b") begin
      test_workload(1);
      test_finished = 1;
      -> test_done_event;
    end
  end

  initial begin
    #1;
    if (test_name == "backpressure") begin
      test_backpressure();
      test_finished = 1;
      -> test_done_event;
    end
  end

  initial begin
    #1;
    if (test_name == "delays_window") begin
      test_delays_window();
      test_finished = 1;
      -> test_done_event;
    end
  end

  initial begin
    #1;
    if (test_name == "frame_errors") begin
      test_frame_errors();
      test_finished = 1;
      -> test_done_event;
    end
  end

  initial begin
    #1;
    if (test_name == "enables") begin
      test_enables();
      test_finished = 1;
      -> test_done_event;
    end
  end

  initial begin
    #1;
    if (test_name == "reset_each") begin
      test_reset_each();
      test_finished = 1;
      -> test_done_event;
    end
  end

  initial begin
    #1;
    if (test_name == "reset_all") begin
      test_reset_all();
      test_finished = 1;
      -> test_done_event;
    end
  end

  initial begin
    #1;
    if (test_name == "reset_mode_b") begin
      test_reset_mode_b();
      test_finished = 1;
      -> test_done_event;
    end
  end

  initial begin
    #1;
    if (test_name == "servo") begin
      test_servo();
      test_finished = 1;
      -> test_done_event;
    end
  end

  initial begin
    #1;
    if (test_name == "store_parity") begin
      test_store_parity();
      test_finished = 1;
      -> test_done_event;
    end
  end

  initial begin
    #1;
    if (test_name == "lost_frame") begin
      test_lost_frame();
      test_finished = 1;
      -> test_done_event;
    end
  end

  function automatic bit known_test(string name);
    return name == "workload_a" ||
           name == "workload_b" ||
           name == "backpressure" ||
           name == "delays_window" ||
           name == "frame_errors" ||
           name == "enables" ||
           name == "reset_each" ||
           name == "reset_all" ||
           name == "reset_mode_b" ||
           name == "servo" ||
           name == "store_parity" ||
           name == "lost_frame";
  endfunction
