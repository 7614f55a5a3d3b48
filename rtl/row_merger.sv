module row_merger (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             cfg_run,
  input  logic [7:0]       cfg_cam_en,
  input  logic [15:0]      cfg_line_delay,
  input  logic [23:0]      cfg_row_timeout,

  input  logic [7:0][10:0] lines_stored,
  input  logic [7:0]       frame_open,
  input  logic [7:0]       frame_ended,
  input  logic [7:0]       frame_started,
  output logic [7:0]       release_frame,
  output logic [7:0]       guard_off,
  output logic [7:0][20:0] need_pos,

  output logic [7:0]       rd_en,
  output logic [7:0][10:0] rd_addr,
  input  logic [7:0][38:0] rd_data,

  input  logic             isp_tready,
  output logic [35:0]      isp_tdata,
  output logic             isp_tvalid,
  output logic             isp_tlast,
  output logic             isp_tuser,
  output logic [2:0]       isp_tdest,

  output logic [7:0]       ev_par_err,
  output logic [7:0]       ev_timeout,
  output logic             merger_busy
);

  // camera's frame as seen by the merger
  localparam logic [1:0] FREE  = 2'd0;
  localparam logic [1:0] USED  = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;

  // cycles for a state change to reach the registered row checks
  localparam logic [1:0] SETTLE = 2'd3;

  logic [7:0][10:0] lines_q;
  logic [7:0]       open_q;
  logic [7:0]       ended_q;

  logic             busy;
  logic [7:0]       cameras;
  logic [7:0][1:0]  state;
  logic [7:0]       absent;
  logic [7:0][1:0]  blind;
  logic [7:0][1:0]  delay_left;
  logic [7:0][10:0] line_index;
  logic [7:0][20:0] read_pos;
  logic [1:0]       settle;
  logic [23:0]      timer;
  logic             expired;
  logic             leading;
  logic             led;
  logic [7:0][2:0]  pending;
  logic [7:0]       owed;
  logic [7:0]       had;
  logic [7:0]       hold_start;
  logic [7:0]       holding;
  logic [7:0][24:0] hold_left;
  logic [7:0]       hold_expired;
  logic [7:0]       present;
  logic [1:0]       delay_present;
  logic [7:0][1:0]  lead_start;
  logic [24:0]      hold_one_line;
  logic [24:0]      hold_two_lines;
  logic [7:0]       hold_end;
  logic             hold_load;
  logic             hold_clk;
  logic             slot_valid;
  logic [7:0]       slot_stored;

  logic [7:0]       line_ahead;
  logic [7:0]       camera_ready;
  logic [7:0]       camera_stored;
  logic             row_held;
  logic             row_empty;
  logic             row_ready;
  logic             frame_done;

  logic [7:0][1:0]  delay_cfg;
  logic [7:0]       fresh;
  logic             start;
  logic [7:0]       claim;
  logic [7:0]       drain_begin;
  logic [7:0]       drain_end;
  logic [7:0]       taken;
  logic [7:0]       timed_out;
  logic [7:0]       in_flight;
  logic             checks_valid;
  logic             end_frame;
  logic             release_row;
  logic             timer_fire;

  logic             slot_take;
  logic             row_active;
  logic [7:0]       row_stored;
  logic             round_done;
  logic             issue_valid;
  logic [2:0]       issue_camera;
  logic             issue_blank;
  logic             issue_last;
  logic             issue_user;

  logic             row_load;
  logic             row_clk;
  logic             slot_load;
  logic             slot_clk;
  logic [7:0]       position_load;
  logic [7:0]       position_clk;
  logic             count_load;
  logic             count_clk;

  // camera status, registered on arrival
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lines_q <= '0;
      open_q  <= '0;
      ended_q <= '0;
    end else begin
      lines_q <= lines_stored;
      open_q  <= frame_open;
      ended_q <= frame_ended;
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      delay_cfg[c] = cfg_line_delay[2*c +: 2] == 2'd3 ? 2'd2 : cfg_line_delay[2*c +: 2];
    end
  end

  // frame events of each camera
  assign checks_valid = busy & (settle == 2'd0);
  assign end_frame    = checks_valid & frame_done & !slot_valid;
  assign release_row  = checks_valid & !frame_done & !slot_valid & row_ready;
  assign timer_fire   = checks_valid & !frame_done & !slot_valid & !row_ready & expired;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      fresh[c]     = state[c] == FREE && open_q[c] && blind[c] == 2'd0;
      timed_out[c] = timer_fire & cameras[c] & !absent[c] & !camera_ready[c];
      in_flight[c] = (row_active & row_stored[c]) | (slot_valid & slot_stored[c]);
      drain_end[c] = state[c] == DRAIN && blind[c] == 2'd0 && !in_flight[c] && (ended_q[c] || !open_q[c]);
    end
  end

  assign start = !busy & cfg_run & ((cfg_cam_en & fresh & ~owed) != 8'd0);

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      if (start) begin
        claim[c] = fresh[c] & cfg_cam_en[c] & !owed[c];
      end else begin
        claim[c] = fresh[c] & busy & cameras[c] & !absent[c] & !timed_out[c] & !owed[c];
      end
      // An absent camera drains one frame for the output frame, and later ones wait for the
      // next, as does an enabled camera's frame while idle. A frame that a camera with none
      // started begins while absent is held, and drained if its hold ends in the output frame.
      drain_begin[c] = fresh[c] & !claim[c]
                       & ((busy & (!cameras[c] | (!had[c] & holding[c] & hold_expired[c])))
                          | (!busy & !cfg_cam_en[c]) | owed[c]);
      taken[c]       = claim[c] | drain_begin[c];
    end
  end

  // output frame and row release
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy       <= 1'b0;
      cameras    <= '0;
      absent     <= '0;
      settle     <= '0;
      timer      <= '0;
      expired    <= 1'b0;
      leading    <= 1'b0;
      led        <= 1'b0;
      slot_valid <= 1'b0;
      ev_timeout <= '0;
    end else begin
      ev_timeout <= timed_out;

      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      if (start || release_row || timer_fire || claim != 8'd0) begin
        settle <= SETTLE;
      end

      if (slot_take) begin
        slot_valid <= 1'b0;
      end

      // The timeout starts once one camera holds its line for the next row, so the embedded
      // line and line 0 of a new frame do not count against it. A frame of no lines says
      // nothing of where the others are, so it starts the count only after a lead of one
      // timeout, or when a camera comes to hold its line, whichever is first.
      if (!busy || slot_take || !(row_held || row_empty)) begin
        timer   <= cfg_row_timeout;
        expired <= 1'b0;
        leading <= 1'b0;
        led     <= 1'b0;
      end else if (!slot_valid && !expired) begin
        if (row_held && leading) begin
          timer   <= cfg_row_timeout;
          leading <= 1'b0;
          led     <= 1'b1;
        end else if (row_held || led) begin
          // a timeout of 0 expires after the first counted cycle, as 1 does
          timer   <= timer - 24'd1;
          expired <= timer[23:1] == 23'd0;
        end else if (timer[23:1] == 23'd0) begin
          timer   <= cfg_row_timeout;
          leading <= 1'b0;
          led     <= 1'b1;
        end else begin
          timer   <= timer - 24'd1;
          leading <= 1'b1;
        end
      end

      // settings are taken while idle, so the frame start only sets busy
      if (!busy) begin
        busy    <= start;
        cameras <= cfg_cam_en;
        absent  <= '0;
      end else if (end_frame) begin
        busy <= 1'b0;
      end else if (release_row) begin
        slot_valid <= 1'b1;
      end else if (timer_fire) begin
        absent <= absent | timed_out;
      end
    end
  end

  // line position of each camera, loaded while idle and stepped once per row
  assign row_load = !core_rst_n | !busy | release_row;

  clock_gate u_row_clock_gate (
    .clk         (core_clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!core_rst_n) begin
      delay_left <= '0;
      line_index <= '0;
    end else if (!busy) begin
      delay_left <= delay_cfg;
      line_index <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        delay_left[c] <= delay_left[c] - 2'(delay_left[c] != 2'd0);
        line_index[c] <= line_index[c] + 11'(delay_left[c] == 2'd0);
      end
    end
  end

  // cameras holding the released row
  assign slot_load = !core_rst_n | release_row;

  clock_gate u_slot_clock_gate (
    .clk         (core_clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!core_rst_n) begin
      slot_stored <= '0;
    end else begin
      slot_stored <= camera_stored;
    end
  end

  // frame hand-back to the line banks
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state         <= '0;
      blind         <= '0;
      release_frame <= '0;
      guard_off     <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        release_frame[c] <= 1'b0;
        if (blind[c] != 2'd0) begin
          blind[c] <= blind[c] - 2'd1;
        end

        if (claim[c]) begin
          state[c] <= USED;
        end else if (drain_begin[c] || ((timed_out[c] || end_frame) && state[c] == USED)) begin
          // a frame that ends while its last row is read is handed back once the reads are done
          state[c] <= DRAIN;
        end else if (drain_end[c]) begin
          state[c]         <= FREE;
          blind[c]         <= SETTLE;
          release_frame[c] <= ended_q[c] & open_q[c];
        end

        // positions already issued are no longer needed
        guard_off[c] <= state[c] == DRAIN && !drain_end[c] && !in_flight[c];
      end
    end
  end

  // oldest position still needed, zero for a free camera
  for (genvar c = 0; c < 8; c++) begin : g_position
    assign position_load[c] = !core_rst_n | drain_end[c] | (round_done & row_stored[c]);

    clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (position_load[c]),
      .test_enable (scan_en),
      .gated_clk   (position_clk[c])
    );

    always_ff @(posedge position_clk[c]) begin
      if (!core_rst_n || drain_end[c]) begin
        read_pos[c] <= '0;
      end else begin
        read_pos[c] <= read_pos[c] + 21'd16;
      end
    end
  end

  // Frames started and not yet taken, at most six: an open one, two in the bank's queue, the
  // packer's word and the parser's end and frame. A camera made absent before any frame of it
  // was taken in the output frame owes the frame it had started by then. That frame is drained
  // when it opens, also after the output frame, so the camera's next frame joins the next one.
  assign count_load = !core_rst_n | start | timer_fire | (frame_started != 8'd0) | (taken != 8'd0);

  clock_gate u_count_clock_gate (
    .clk         (core_clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!core_rst_n) begin
      pending <= '0;
      owed    <= '0;
      had     <= '0;
    end else begin
      if (start) begin
        had <= claim;
      end else if (busy) begin
        had <= had | taken;
      end

      for (int c = 0; c < 8; c++) begin
        pending[c] <= pending[c] + 3'(frame_started[c]) - 3'(taken[c]);
        if (timed_out[c] && state[c] != USED && pending[c] != 3'(taken[c])) begin
          owed[c] <= 1'b1;
        end else if (taken[c]) begin
          owed[c] <= 1'b0;
        end
      end
    end
  end

  // Hold of such a frame, counted for each camera. It lasts ROW_TIMEOUT cycles from the start
  // of frame plus m line times, m being how far the smallest line delay of the
  // present cameras exceeds the camera's own, so that the held camera's rows, lined up with the
  // others', lead them by less than the row timeout.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      hold_start[c] = busy & frame_started[c] & cameras[c] & (absent[c] | timed_out[c]) & !had[c]
                      & !owed[c] & pending[c] == 3'(taken[c]);
    end
  end

  assign present = cameras & ~absent & ~timed_out;

  always_comb begin
    delay_present = 2'd2;
    for (int c = 0; c < 8; c++) begin
      if (present[c] && delay_cfg[c] < delay_present) begin
        delay_present = delay_cfg[c];
      end
    end
    for (int c = 0; c < 8; c++) begin
      if (present == 8'd0 || delay_cfg[c] >= delay_present) begin
        lead_start[c] = 2'd0;
      end else begin
        lead_start[c] = delay_present - delay_cfg[c];
      end
    end
  end

  // sums of the register alone, which keeps the adders out of the start's path
  assign hold_one_line  = 25'(cfg_row_timeout) + 25'(ca_pkg::LINE_CYCLES);
  assign hold_two_lines = 25'(cfg_row_timeout) + 25'(2 * ca_pkg::LINE_CYCLES);

  assign hold_load = !core_rst_n | (hold_start != 8'd0) | ((holding & ~hold_expired) != 8'd0);

  clock_gate u_hold_clock_gate (
    .clk         (core_clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      holding <= '0;
    end else begin
      holding <= busy ? (holding | hold_start) & ~taken : '0;
    end
  end

  // a timeout of 0 expires after the first counted cycle, as 1 does
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      hold_end[c] = hold_left[c][24:1] == 24'd0;
    end
  end

  always_ff @(posedge hold_clk) begin
    if (!core_rst_n) begin
      hold_left    <= '0;
      hold_expired <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (hold_start[c]) begin
          case (lead_start[c])
            2'd1:    hold_left[c] <= hold_one_line;
            2'd2:    hold_left[c] <= hold_two_lines;
            default: hold_left[c] <= 25'(cfg_row_timeout);
          endcase
          hold_expired[c] <= 1'b0;
        end else if (holding[c] && !hold_expired[c]) begin
          if (hold_end[c]) begin
            hold_expired[c] <= 1'b1;
          end else begin
            hold_left[c] <= hold_left[c] - 25'd1;
          end
        end
      end
    end
  end

  assign need_pos    = read_pos;
  assign merger_busy = busy;

  // row checks, registered; a change of state waits SETTLE cycles for them
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      line_ahead    <= '0;
      camera_ready  <= '0;
      camera_stored <= '0;
      row_held      <= 1'b0;
      row_empty     <= 1'b0;
      row_ready     <= 1'b0;
      frame_done    <= 1'b0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        line_ahead[c] <= lines_q[c] > line_index[c];
      end
      camera_ready  <= ready_next();
      camera_stored <= stored_next();
      row_held      <= held_next() != 8'd0;
      row_empty     <= empty_next() != 8'd0;
      row_ready     <= ready_next() == 8'hFF;
      frame_done    <= done_next() == 8'hFF;
    end
  end

  function automatic logic [7:0] ready_next();
    for (int c = 0; c < 8; c++) begin
      ready_next[c] = !cameras[c] || absent[c] || delay_left[c] != 2'd0
                      || (state[c] == USED && (line_ahead[c] || ended_q[c]));
    end
  endfunction

  function automatic logic [7:0] stored_next();
    for (int c = 0; c < 8; c++) begin
      stored_next[c] = cameras[c] && !absent[c] && delay_left[c] == 2'd0
                       && state[c] == USED && line_ahead[c];
    end
  endfunction

  // present cameras holding their line max(l, 0), or with a frame of lines ended
  function automatic logic [7:0] held_next();
    for (int c = 0; c < 8; c++) begin
      held_next[c] = cameras[c] && !absent[c] && state[c] == USED
                     && (line_ahead[c] || (ended_q[c] && lines_q[c] != 11'd0));
    end
  endfunction

  // present cameras with a frame of no lines
  function automatic logic [7:0] empty_next();
    for (int c = 0; c < 8; c++) begin
      empty_next[c] = cameras[c] && !absent[c] && state[c] == USED && ended_q[c] && lines_q[c] == 11'd0;
    end
  endfunction

  function automatic logic [7:0] done_next();
    for (int c = 0; c < 8; c++) begin
      done_next[c] = !cameras[c] || absent[c]
                     || (state[c] == USED && ended_q[c] && delay_left[c] == 2'd0 && !line_ahead[c]);
    end
  endfunction

  burst_scheduler u_burst_scheduler (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .isp_tready    (isp_tready),
    .cameras       (cameras),
    .frame_start   (start),
    .slot_valid    (slot_valid),
    .slot_stored   (slot_stored),
    .slot_take     (slot_take),
    .row_active    (row_active),
    .row_stored    (row_stored),
    .round_done    (round_done),
    .address_clear (claim),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .issue_valid   (issue_valid),
    .issue_camera  (issue_camera),
    .issue_blank   (issue_blank),
    .issue_last    (issue_last),
    .issue_user    (issue_user)
  );

  egress_pipeline u_egress_pipeline (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_camera (issue_camera),
    .issue_blank  (issue_blank),
    .issue_last   (issue_last),
    .issue_user   (issue_user),
    .rd_data      (rd_data),
    .isp_tdata    (isp_tdata),
    .isp_tvalid   (isp_tvalid),
    .isp_tlast    (isp_tlast),
    .isp_tuser    (isp_tuser),
    .isp_tdest    (isp_tdest),
    .ev_par_err   (ev_par_err)
  );

endmodule
