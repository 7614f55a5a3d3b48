module line_packer (
  input  logic        clk,
  input  logic        clear,

  input  logic        in_valid,
  input  logic [23:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_end,
  output logic        in_ready,

  output logic        out_valid,
  output logic [38:0] out_word,
  output logic        out_first,
  output logic        out_last,
  output logic        out_end,
  input  logic        out_ready
);

  // beat of the group of three: 0, 1 or 2
  logic [1:0]  phase;
  logic [23:0] held;
  logic [1:0]  held_parity;
  logic        held_first;

  logic        out_free;
  logic        take;
  logic        emit;
  logic [35:0] pixels;
  logic [1:0]  in_parity;
  logic [2:0]  parity;

  assign out_free = !out_valid | out_ready;
  assign in_ready = (phase == 2'd0 && !in_end) || out_free;
  assign take     = in_valid & in_ready;

  // six pixels of three beats make two words
  assign pixels = phase == 2'd1 ? {in_data[11:0], held[23:0]}
                                : {in_data[23:0], held[11:0]};

  // parity is taken per pixel as it arrives, so that the word's parity bits
  // need only a select after the beat mux, not a 12-input tree behind it
  assign in_parity = {^in_data[23:12], ^in_data[11:0]};
  assign parity    = phase == 2'd1 ? {in_parity[0], held_parity}
                                   : {in_parity, held_parity[0]};

  always_ff @(posedge clk) begin
    if (clear) begin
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

  always_ff @(posedge clk) begin
    if (take && !in_end && phase == 2'd0) begin
      held        <= in_data;
      held_parity <= in_parity;
    end else if (take && !in_end && phase == 2'd1) begin
      held[11:0]     <= in_data[23:12];
      held_parity[0] <= in_parity[1];
    end
  end

  assign emit = take & (in_end | (phase != 2'd0));

  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_end   <= 1'b0;
    end else if (emit) begin
      out_valid <= 1'b1;
      out_first <= !in_end && phase == 2'd1 && held_first;
      out_last  <= !in_end && phase == 2'd2 && in_last;
      out_end   <= in_end;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      out_word <= {parity, pixels};
    end
  end

endmodule
