module line_bank (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        wr_valid,
  input  logic [38:0] wr_word,
  input  logic        wr_first,
  input  logic        wr_last,
  input  logic        wr_end,
  output logic        wr_ready,

  input  logic        release_frame,
  input  logic        guard_off,
  input  logic [20:0] need_pos,
  output logic [10:0] lines_stored,
  output logic        frame_open,
  output logic        frame_ended,

  input  logic        rd_en,
  input  logic [10:0] rd_addr,
  output logic [38:0] rd_data
);

  // two-entry write queue, entry 0 is the head
  logic [1:0]       queue_valid;
  logic [1:0][38:0] queue_word;
  logic [1:0]       queue_last;
  logic [1:0]       queue_first;
  logic [1:0]       queue_end;
  logic             push_first;
  logic             words_pushed;

  logic [20:0]      write_pos;
  logic [20:0]      need_q;
  logic             guard_off_q;
  logic [21:0]      room;
  logic             room_short;
  logic             first_open;

  logic             head_word;
  logic             head_end;
  logic             head_held;
  logic             open_now;
  logic             write_ok;
  logic             write_now;
  logic             pop;
  logic             push;
  logic             access;
  logic             head_clk;
  logic             tail_clk;
  logic             sram_clk;
  logic [38:0]      sram_rdata;
  logic             read_pending;

  assign wr_ready = !queue_valid[1];
  assign push     = wr_valid & wr_ready;

  // An end that follows no word of its frame gets the first flag. It is then a frame of
  // no lines, which waits for the frame before it like a first word.
  assign push_first = wr_end ? !words_pushed : wr_first;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      words_pushed <= 1'b0;
    end else if (push) begin
      words_pushed <= !wr_end;
    end
  end

  // head of the queue against the frame hold and the ring guard
  assign head_word = queue_valid[0] & !queue_end[0];
  assign head_end  = queue_valid[0] & queue_end[0];
  assign head_held = queue_valid[0] & queue_first[0] & !first_open;
  assign open_now  = head_held & !frame_open;
  assign write_ok  = head_word & !head_held & (guard_off_q | !room_short);
  assign write_now = write_ok & !rd_en;
  assign pop       = (head_end & !(head_held & frame_open)) | write_now;
  assign access    = rd_en | write_ok;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_valid <= '0;
    end else begin
      if (pop) begin
        queue_valid[0] <= queue_valid[1] | push;
        queue_valid[1] <= queue_valid[1] & push;
      end else if (push) begin
        queue_valid[0] <= 1'b1;
        queue_valid[1] <= queue_valid[0];
      end
    end
  end

  // The first and end flags of the head decide the SRAM gate's enable, so they stay on
  // the ungated clock. The words and last flags are clocked only when an entry is loaded.
  always_ff @(posedge core_clk) begin
    if (pop) begin
      if (queue_valid[1]) begin
        queue_first[0] <= queue_first[1];
        queue_end[0]   <= queue_end[1];
      end else begin
        queue_first[0] <= push_first;
        queue_end[0]   <= wr_end;
      end
      queue_first[1] <= push_first;
      queue_end[1]   <= wr_end;
    end else if (push) begin
      if (queue_valid[0]) begin
        queue_first[1] <= push_first;
        queue_end[1]   <= wr_end;
      end else begin
        queue_first[0] <= push_first;
        queue_end[0]   <= wr_end;
      end
    end
  end

  clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (pop | (push & !queue_valid[0])),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (core_clk),
    .enable      (pop | (push & queue_valid[0])),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (pop && queue_valid[1]) begin
      queue_word[0] <= queue_word[1];
      queue_last[0] <= queue_last[1];
    end else begin
      queue_word[0] <= wr_word;
      queue_last[0] <= wr_last;
    end
  end

  always_ff @(posedge tail_clk) begin
    queue_word[1] <= wr_word;
    queue_last[1] <= wr_last;
  end

  // Room is taken from need_pos and write_pos a cycle old. It is kept one word short,
  // so a write this cycle stays inside the ring even if the position moved on.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      need_q      <= '0;
      guard_off_q <= 1'b0;
      room_short  <= 1'b0;
    end else begin
      need_q      <= need_pos;
      guard_off_q <= guard_off;
      room_short  <= room[21];
    end
  end

  assign room = {1'b0, need_q} + 22'd2046 - {1'b0, write_pos};

  // frame state and linear write position
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pos    <= '0;
      lines_stored <= '0;
      frame_open   <= 1'b0;
      frame_ended  <= 1'b0;
      first_open   <= 1'b0;
    end else begin
      if (release_frame && frame_open) begin
        frame_open   <= 1'b0;
        frame_ended  <= 1'b0;
        lines_stored <= '0;
      end

      if (open_now) begin
        frame_open   <= 1'b1;
        frame_ended  <= queue_end[0];
        lines_stored <= '0;
        write_pos    <= '0;
        first_open   <= !queue_end[0];
      end

      if (write_now) begin
        write_pos  <= write_pos + 21'd1;
        first_open <= 1'b0;
        if (queue_last[0]) begin
          lines_stored <= lines_stored + 11'd1;
        end
      end

      if (head_end && !head_held && frame_open) begin
        frame_ended <= 1'b1;
      end
    end
  end

  // SRAM, clocked only in cycles with an access
  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  sram_2048x39 u_sram (
    .clk   (sram_clk),
    .ce    (access),
    .we    (!rd_en),
    .addr  (rd_en ? rd_addr : write_pos[10:0]),
    .wdata (queue_word[0]),
    .rdata (sram_rdata)
  );

  // read register at the channel bottom
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rd_en;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_pending) begin
      rd_data <= sram_rdata;
    end
  end

endmodule
