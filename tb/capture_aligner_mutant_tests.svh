  // directed tests

  function automatic bit directed_test(string name);
    return name == "store_backlog" ||
           name == "parity_count" ||
           name == "enable_in_row" ||
           name == "test_mode_fifo" ||
           name == "store_count_clear" ||
           name == "run_stopped_hold" ||
           name == "empty_frames" ||
           name == "row_timeout_zero" ||
           name == "absent_camera_next_frame" ||
           name == "delayed_camera_alone" ||
           name == "absent_camera_drain" ||
           name == "empty_frame_timeout" ||
           name == "absent_camera_early_start" ||
           name == "absent_camera_reenable" ||
           name == "lead_camera_lost_start" ||
           name == "late_camera_drain" ||
           name == "long_lead_lost_start" ||
           name == "lead_delay_lost_start" ||
           name == "shared_hold_lost_start" ||
           name == "short_embedded_lost_start";
  endfunction

  // all resets, models included
  task automatic restart_block(input string what);
    axi_lock();
    test_mode = 1'b0;
    scan_en = 1'b0;
    model_core_reset();
    model_settings_reset();
    servo.ts_reset();
    clear_fsync_expectations();
    for (int c = 0; c < NUM_CAMERAS; c++) egress.parsers[c].rx_reset();
    power_up();
    fsync_check = 1;
    axi_unlock();
    bench_call(CMD_RESET_VALUES, what, 1);
    bench_call(CMD_CLEAR_IRQ, "", 7'h7F);
  endtask

  //--------------------------------------------------------------------------------------------
  // camera 5 pads a short line for about 900 cycles while the next frame's first beats wait in its
  // FIFO, so beats 1 and 2 of that embedded line are taken in consecutive cycles. The block lags
  // the model's ingress, so STORE_STATUS and store_done must not move before the model has taken
  // the line's last beat.
  task automatic test_store_backlog();
    string what = "store_backlog";
    parser_model parser = egress.parsers[5];
    frame_spec spec;
    bit [15:0] count_before;
    bit old_bank;
    bit [31:0] status;
    bit [31:0] irq;
    int reads = 0;
    int frames_before;
    realtime give_up;
    run_limit = $realtime + 200000;
    axi_random = 0;
    set_frame_height(1);
    set_line_delay(16'h0000);
    set_ctrl(1, 0, 8'h20);
    count_before = parser.frame_count;
    frames_before = frames_out();

    // a 12-beat line, then the next frame at once
    spec = queue_frame(5, $realtime + 300, 0, 1, ts_now + 64'd5);
    spec.embedded_beats = EMBEDDED_BEATS;
    spec.line_beats[0] = 12;
    spec = queue_frame(5, $realtime + 300, 0, 1, ts_now + 64'd6);
    spec.embedded_beats = EMBEDDED_BEATS;

    // first embedded line stored
    give_up = $realtime + 20000;
    while (!(parser.frame_count == count_before + 16'd1 && parser.state != EMBEDDED) && $realtime < give_up) #2;
    if (parser.frame_count != count_before + 16'd1) fail($sformatf("%s: the first frame's embedded line never ended", what));
    #200;
    old_bank = parser.store_bank;
    bench_call(CMD_CLEAR_IRQ, "", 7'h10);

    // second embedded line, from the backlog
    give_up = $realtime + 20000;
    while ($realtime < give_up) begin
      bit done;
      read_reg(REG_STORE_STATUS, status);
      read_reg(REG_IRQ_STATUS, irq);
      done = parser.frame_count == count_before + 16'd2 && parser.state != EMBEDDED;
      if (done) break;
      reads++;
      if (status[5] != old_bank)
        fail($sformatf("%s: STORE_STATUS bit 5 is %0d before the embedded line from the backlog was complete", what, status[5]));
      if (irq[IRQ_STORE_DONE])
        fail($sformatf("%s: store_done set before the embedded line from the backlog was complete", what));
    end
    note($sformatf("%s: %0d reads of STORE_STATUS and IRQ_STATUS during the embedded line", what, reads));
    if (reads < 10) fail($sformatf("%s: only %0d reads before the second embedded line was complete", what, reads));

    wait_sources_idle(20000, what);
    wait_frames_out(frames_before + 2, 30000, what);
    check_drained(what);
    bench_call(CMD_STORE_BANKS, what);
    bench_call(CMD_STORE, what, 5);
    bench_call(CMD_IRQ, what);
    bench_call(CMD_CLEAR_IRQ, "", 7'h7F);
    bench_call(CMD_COUNTERS, what);
  endtask

  //--------------------------------------------------------------------------------------------
  // camera 2 alone sends 26 lines with a parity bit flipped in every stored word, so PAR_ERR[2]
  // passes 0x4000 on its way to 16,640
  task automatic test_parity_count();
    string what = "parity_count";
    localparam int LINES = 26;
    localparam int FLIP_BIT = 36;
    int words = LINES * LINE_WORDS;
    int flipped = 0;
    int unsigned seen;
    int frames_before;
    frame_spec spec;
    realtime give_up;
    run_limit = $realtime + 300000;
    set_frame_height(LINES);
    set_line_delay(16'h0000);
    set_ctrl(1, 0, 8'h04);
    write_reg(par_err_reg(2), 32'h0);
    egress.parity_errors[2] = '0;
    frames_before = frames_out();

    sram_fault_pkg::flip_scope = "";
    sram_fault_pkg::flip_bit = FLIP_BIT;
    sram_fault_pkg::flip_address = 0;
    seen = sram_fault_pkg::flip_count;
    sram_fault_pkg::flip_armed = 1;
    spec = queue_frame(2, $realtime + 300, 0, LINES, ts_now + 64'd2);
    spec.embedded_beats = EMBEDDED_BEATS;

    // at most one write a cycle, so each flip is armed again before the next edge
    give_up = $realtime + 150000;
    while (flipped < words && $realtime < give_up) begin
      @(negedge isp_clk);
      if (sram_fault_pkg::flip_count != seen) begin
        seen = sram_fault_pkg::flip_count;
        egress.parsers[2].current.corruption[flipped] = 39'd1 << FLIP_BIT;
        flipped++;
        if (flipped < words) begin
          sram_fault_pkg::flip_address = flipped % 2048;
          sram_fault_pkg::flip_armed = 1;
        end
      end
    end
    if (flipped < words) begin
      fail($sformatf("%s: %0d of %0d words flipped", what, flipped, words));
      sram_fault_pkg::flip_armed = 0;
    end

    wait_sources_idle(20000, what);
    wait_frames_out(frames_before + 1, 30000, what);
    check_drained(what);
    note($sformatf("%s: PAR_ERR[2] expected at %0d", what, egress.parity_errors[2]));
    bench_call(CMD_COUNTERS, what);
    bench_call(CMD_IRQ, what);
    bench_call(CMD_CLEAR_IRQ, "", 7'h7F);
  endtask

  //--------------------------------------------------------------------------------------------
  // camera 0 is disabled and enabled again early in the last row of an output frame, before its
  // round 8 burst reads ring address 0 (word 128 of line 3), and the flush must leave the ring as
  // it is. The bank keeps its ended frame, so the row goes out whole and no row times out.
  task automatic test_enable_in_row();
    string what = "enable_in_row";
    realtime skew [NUM_CAMERAS];
    realtime give_up;
    bit [31:0] status;
    int frames_before;
    run_limit = $realtime + 200000;
    axi_random = 0;
    set_frame_height(4);
    set_line_delay(16'h0000);
    set_row_timeout(3000);
    set_ctrl(1, 0, 8'hFF);
    frames_before = frames_out();
    foreach (skew[c]) skew[c] = random_range(0, 100);
    queue_frames(8'hFF, 1, $realtime + 300, 0, 0, 4, skew);

    give_up = $realtime + 40000;
    while (!(egress.in_frame && egress.output_frames == frames_before && egress.row == 3) && $realtime < give_up) #10;
    if (egress.row != 3) fail($sformatf("%s: row 3 never started", what));
    set_ctrl(1, 0, 8'hFE);
    set_ctrl(1, 0, 8'hFF);
    if (egress.row != 3 || egress.round_index > 6)
      fail($sformatf("%s: camera 0 enabled again at row %0d round %0d, too late for round 8", what, egress.row, egress.round_index));

    wait_sources_idle(20000, what);
    wait_frames_out(frames_before + 1, 30000, what);
    check_drained(what);

    read_reg(REG_STATUS, status);
    if (status[2]) fail($sformatf("%s: STATUS.merger_busy still set after the output frame", what));
    bench_call(CMD_COUNTERS, what);
    bench_call(CMD_IRQ, what);
    bench_call(CMD_CLEAR_IRQ, "", 7'h7F);
    set_row_timeout(22000);
  endtask

  //--------------------------------------------------------------------------------------------
  // camera 7's FIFO pointers stand at 5 when a core reset stops the clocks, and the reset ends in
  // test mode, where no clock edge has passed during it. Its empty FIFO must keep cam_tready high
  // under scan_clk edges, so the pointer synchronizers have to be cleared by the reset itself.
  task automatic test_fifo_in_test_mode();
    string what = "test_mode_fifo";
    frame_spec spec;
    int frames_before;
    run_limit = $realtime + 100000;
    restart_block({what, " start"});
    set_frame_height(1);
    set_ctrl(0, 0, 8'h00);
    spec = queue_frame(7, $realtime + 100, 0, 0, 64'd0);
    spec.embedded_beats = 5;
    wait_sources_idle(2000, what);
    #200;

    // reset in mode A, released in test mode
    axi_lock();
    in_core_reset = 1;
    clock_check = 0;
    fsync_check = 0;
    rst_n = 1'b0;
    model_core_reset();
    model_settings_reset();
    #100;
    check_ports_in_reset(what);
    test_mode = 1'b1;
    #10;
    rst_n = 1'b1;
    #10;

    // the write side sees the read side out of reset after two edges
    for (int edge_index = 1; edge_index <= 40; edge_index++) begin
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      if (edge_index >= 3 && cam_tready !== 8'hFF)
        fail($sformatf("%s: cam_tready %02h after scan_clk edge %0d in test mode, with every FIFO empty", what, cam_tready, edge_index));
    end

    rst_n = 1'b0;
    #20;
    axi_unlock();
    restart_block({what, " after test mode"});

    // a frame on camera 7
    set_frame_height(1);
    set_line_delay(16'h0000);
    set_ctrl(1, 0, 8'h80);
    frames_before = frames_out();
    spec = queue_frame(7, $realtime + 300, 0, 1, ts_now + 64'd7);
    spec.embedded_beats = EMBEDDED_BEATS;
    wait_sources_idle(20000, what);
    wait_frames_out(frames_before + 1, 20000, what);
    check_drained(what);
    bench_call(CMD_COUNTERS, what);
    bench_call(CMD_TIMESTAMPS, what);
  endtask

  //--------------------------------------------------------------------------------------------
  // FRAME_CNT[3] is cleared while STORE_STATUS bit 3 names bank 1, so the counter's low bit and the
  // bank of the next embedded line differ. That line must go to bank 0, the bank not named, and the
  // line before it must stay whole in bank 1. An rx reset between two frames follows.
  task automatic store_one_frame(input int c, input string what);
    int frames_before = frames_out();
    frame_spec spec = queue_frame(c, $realtime + 300, 0, 1, ts_now + 64'(c));
    spec.embedded_beats = EMBEDDED_BEATS;
    wait_sources_idle(20000, what);
    wait_frames_out(frames_before + 1, 20000, what);
  endtask

  task automatic test_store_count_clear();
    string what = "store_count_clear";
    localparam int CAMERA = 3;
    parser_model parser = egress.parsers[CAMERA];
    bit other;
    bit [31:0] low;
    bit [31:0] high;
    run_limit = $realtime + 100000;
    axi_random = 0;
    set_frame_height(1);
    set_line_delay(16'h0000);
    set_ctrl(1, 0, 8'(1 << CAMERA));
    bench_call(CMD_CLEAR_IRQ, "", 7'h7F);

    // one or two frames, to leave bank 1 named
    repeat (parser.store_bank ? 2 : 1) store_one_frame(CAMERA, what);
    bench_call(CMD_STORE, {what, " before the clear"}, CAMERA);

    write_reg(frame_cnt_reg(CAMERA), 32'h0);
    parser.frame_count = '0;
    bench_call(CMD_COUNTERS, {what, " after the clear"});
    bench_call(CMD_CLEAR_IRQ, "", 7'h7F);

    // next frame with its embedded line
    store_one_frame(CAMERA, what);
    check_drained(what);
    if (parser.frame_count[0] == parser.store_bank)
      fail($sformatf("%s: FRAME_CNT[%0d] bit 0 and the bank of the line agree, so the case is not reached", what, CAMERA));
    bench_call(CMD_STORE_BANKS, what);
    bench_call(CMD_STORE, what, CAMERA);
    bench_call(CMD_IRQ, what);
    bench_call(CMD_COUNTERS, what);

    // the line before the clear, in the other bank
    other = !parser.store_bank;
    for (int k = 0; k < EMBEDDED_WORDS; k++) begin
      bit [12:0] address = REG_STORE | {1'b0, other, 8'(32 * CAMERA + k), 3'b000};
      read_reg(address, low);
      read_reg(address | 13'h4, high);
      if ({high, low} != parser.store[other][k])
        fail($sformatf("%s: store bank %0d camera %0d word %0d reads %016h, expected %016h", what, other, CAMERA, k, {high, low}, parser.store[other][k]));
    end

    // rx reset between two frames
    store_one_frame(CAMERA, what);
    bench_call(CMD_RX_RESET, {what, " rx reset"});
    bench_call(CMD_CLEAR_IRQ, "", 7'h7F);
    store_one_frame(CAMERA, what);
    check_drained(what);
    bench_call(CMD_STORE_BANKS, {what, " after the rx reset"});
    bench_call(CMD_STORE, {what, " after the rx reset"}, CAMERA);
    bench_call(CMD_IRQ, {what, " after the rx reset"});
    bench_call(CMD_CLEAR_IRQ, "", 7'h7F);
  endtask

  //--------------------------------------------------------------------------------------------
  task automatic run_directed(input string name);
    case (name)
      "store_backlog": test_store_backlog();
      "parity_count": test_parity_count();
      "enable_in_row": test_enable_in_row();
      "test_mode_fifo": test_fifo_in_test_mode();
      "store_count_clear": test_store_count_clear();
      "run_stopped_hold": test_run_stopped_hold();
      "empty_frames": test_empty_frames();
      "row_timeout_zero": test_row_timeout_zero();
      "absent_camera_next_frame": test_absent_camera_next_frame();
      "delayed_camera_alone": test_delayed_camera_alone();
      "absent_camera_drain": test_absent_camera_drain();
      "empty_frame_timeout": test_empty_frame_timeout();
      "absent_camera_early_start": test_absent_camera_early_start();
      "absent_camera_reenable": test_absent_camera_reenable();
      "lead_camera_lost_start": test_lead_camera_lost_start();
      "late_camera_drain": test_late_camera_drain();
      "long_lead_lost_start": test_long_lead_lost_start();
      "lead_delay_lost_start": test_lead_delay_lost_start();
      "shared_hold_lost_start": test_shared_hold_lost_start();
      "short_embedded_lost_start": test_short_embedded_lost_start();
      default: fail($sformatf("unknown directed test %s", name));
    endcase
  endtask

  // Directed tests after a run's own test. run_directed has one call site, because the compiled
  // bench holds a copy of every directed test for each call.
  task automatic run_follow_ups();
    string names [$];
    case (test_name)
      "workload_a": names = '{"short_embedded_lost_start"};
      "workload_b": names = '{"lead_delay_lost_start"};
      "backpressure": names = '{"lead_camera_lost_start"};
      "delays_window": names = '{"delayed_camera_alone", "empty_frame_timeout"};
      "frame_errors": names = '{"store_backlog", "empty_frames"};
      "store_parity": names = '{"long_lead_lost_start"};
      "enables": names = '{"enable_in_row", "run_stopped_hold", "parity_count"};
      "reset_each": names = '{"shared_hold_lost_start"};
      "reset_all": names = '{"absent_camera_drain"};
      "reset_mode_b": names = '{"test_mode_fifo", "late_camera_drain"};
      "servo": names = '{"absent_camera_reenable", "store_count_clear"};
      "lost_frame": names = '{"row_timeout_zero", "absent_camera_next_frame", "absent_camera_early_start"};
      default: ;
    endcase
    foreach (names[i]) run_directed(names[i]);
  endtask

  initial begin
    #1;
    if (directed_test(test_name)) begin
      run_limit = 30000;
      start_block("after power-up");
      run_directed(test_name);
      test_finished = 1;
      -> test_done_event;
    end
  end
