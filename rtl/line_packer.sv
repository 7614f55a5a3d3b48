module line_packer (
  input  logic        clk,
  input  logic        core_clk,
  input  logic        clock_enable,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        close,

  input  logic        in_valid,
  input  logic [23:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_end,
  input  logic [1:0]  in_frames,
  output logic        in_ready,
  output logic        in_hold,

  output logic        out_valid,
  output logic [38:0] out_word,
  output logic        out_first,
  output logic        out_last,
  output logic        out_end,
  input  logic        out_ready
);

  // beat of the group of three: 0, 1 or 2
  logic [1:0]  phase;
  logic [11:0] held_upper;
  logic [11:0] held_lower;
  logic        held_parity_upper;
  logic        held_parity_lower;
  logic        held_first;
  logic [1:0]  end_owed;

  logic        out_free;
  logic        take;
  logic        emit;
  logic [35:0] pixels;
  logic [1:0]  in_parity;
  logic [2:0]  parity;
  logic        load_upper;
  logic        load_lower;
  logic        upper_clk;
  logic        lower_clk;
  logic        word_clk;

  assign out_free = !out_valid | (out_ready & (end_owed == 2'd0));
  assign in_hold  = end_owed != 2'd0;
  assign in_ready = (phase == 2'd0 && !in_end) || out_free;
  assign take     = in_valid & in_ready;

  // six pixels of three beats make two words
  assign pixels = phase == 2'd1 ? {in_data[11:0], held_upper, held_lower}
                                : {in_data[23:0], held_lower};

  // parity is taken per pixel as it arrives, so that the word's parity bits
  // need only a select after the beat mux, not a 12-input tree behind it
  assign in_parity = {^in_data[23:12], ^in_data[11:0]};
  assign parity    = phase == 2'd1 ? {in_parity[0], held_parity_upper, held_parity_lower}
                                   : {in_parity, held_parity_lower};

  always_ff @(posedge clk) begin
    if (clear || close) begin
      phase      <= '0;
      held_first <= 1'b0;
    end else if (take) begin
      if (in_end) begin
        phase <= '0;
      end else if (phase == 2'd0) begin
        phase      <= 2'd1;
        held_first <= in_first;
      end else if (phase == 2'd1) begin
        phase <= 2'd2;
      end else begin
        phase <= '0;
      end
    end
  end

  // held pixels and output word
  assign load_upper = clock_enable & take & !in_end & (phase == 2'd0);
  assign load_lower = clock_enable & take & !in_end & (phase == 2'd0 | phase == 2'd1);

  clock_gate u_upper_gate (
    .clk         (core_clk),
    .enable      (load_upper),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  clock_gate u_lower_gate (
    .clk         (core_clk),
    .enable      (load_lower),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  always_ff @(posedge upper_clk) begin
    held_upper        <= in_data[23:12];
    held_parity_upper <= in_parity[1];
  end

  always_ff @(posedge lower_clk) begin
    if (phase == 2'd0) begin
      held_lower        <= in_data[11:0];
      held_parity_lower <= in_parity[0];
    end else begin
      held_lower        <= in_data[23:12];
      held_parity_lower <= in_parity[1];
    end
  end

  assign emit = take & (in_end | (phase != 2'd0));

  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_end   <= 1'b0;
      end_owed  <= '0;
    end else if (close) begin
      // A waiting word is dropped, and an end of frame takes its place if a frame is
      // open. A waiting end stays. The ends of the frames still open in the parser follow
      // it while the parser's input is held.
      out_valid <= (out_valid && out_end) || in_frames != 2'd0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_end   <= 1'b1;
      end_owed  <= end_owed + in_frames - 2'(!(out_valid && out_end) && in_frames != 2'd0);
    end else if (emit) begin
      out_valid <= 1'b1;
      out_first <= !in_end && phase == 2'd1 && held_first;
      out_last  <= !in_end && phase == 2'd2 && in_last;
      out_end   <= in_end;
    end else if (out_ready) begin
      // an owed end takes the place of the one taken
      out_valid <= end_owed != 2'd0;
      end_owed  <= end_owed - 2'(end_owed != 2'd0);
    end
  end

  clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (clock_enable & emit),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    out_word <= {parity, pixels};
  end

endmodule
