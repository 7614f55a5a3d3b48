module frame_parser (
  input  logic        clk,
  input  logic        core_clk,
  input  logic        clock_enable,
  input  logic        scan_en,
  input  logic        core_rst_n,
  input  logic        clear,
  input  logic        abort,
  input  logic [10:0] cfg_frame_height,

  input  logic        in_valid,
  input  logic [23:0] in_data,
  input  logic        in_user,
  input  logic        in_last,
  output logic        in_ready,

  output logic        px_valid,
  output logic [23:0] px_data,
  output logic        px_first,
  output logic        px_last,
  output logic        px_end,
  input  logic        px_ready,
  output logic [1:0]  px_frames,

  output logic        st_valid,
  output logic [63:0] st_word,
  output logic [4:0]  st_index,
  output logic        st_last,
  input  logic        st_ready,

  output logic        ts_valid,
  output logic [63:0] ts_value,

  output logic        ev_len_err,
  output logic        ev_height_err,
  output logic        ev_frame_start,
  output logic        frame_begin
);

  localparam logic [2:0] WAIT_SOF  = 3'd0;
  localparam logic [2:0] EMBEDDED  = 3'd1;
  localparam logic [2:0] FILL      = 3'd2;
  localparam logic [2:0] ACTIVE    = 3'd3;
  localparam logic [2:0] PAD       = 3'd4;
  localparam logic [2:0] CUT       = 3'd5;
  localparam logic [2:0] DROP      = 3'd6;
  localparam logic [2:0] FRAME_END = 3'd7;

  localparam logic [9:0] LAST_BEAT = 10'd959;

  logic [2:0]  state;
  logic [2:0]  after_end;
  logic        fill_to_wait;
  logic        pad_sof;
  logic        cut_drop;
  logic        in_frame;
  logic [9:0]  beat;
  logic [10:0] line;
  logic [10:0] height_last;

  // embedded line bit stream, acc_bytes bytes pending in acc
  logic [63:0] acc;
  logic [2:0]  acc_bytes;
  logic [4:0]  word_index;
  logic        embedded_done;

  logic        px_free;
  logic        st_free;
  logic        take;
  logic        word_full;
  logic [87:0] merged;
  logic        line_end_beat;
  logic        last_line;
  logic        line_finished;
  logic        timestamp_word;
  logic        line_cut;
  logic        line_sof;
  logic        frame_start;
  logic        embedded_beat;
  logic        fill_step;
  logic        store_load;
  logic        pixel_step;
  logic        line_step;

  logic        timestamp_clk;
  logic        store_clk;
  logic        accumulator_clk;
  logic        pixel_clk;
  logic        height_clk;
  logic        line_clk;
  logic        beat_clk;

  assign px_free       = !px_valid | px_ready;
  assign st_free       = !st_valid | st_ready;
  assign word_full     = acc_bytes >= 3'd5;
  assign merged        = {24'd0, acc} | ({64'd0, in_data} << {acc_bytes, 3'b000});
  assign line_end_beat = beat == LAST_BEAT;
  assign last_line     = line == height_last;

  // frames whose end the packer has not taken yet
  assign px_frames = {1'b0, in_frame} + {1'b0, px_valid & px_end};

  always_comb begin
    case (state)
      WAIT_SOF: in_ready = 1'b1;
      DROP:     in_ready = 1'b1;
      CUT:      in_ready = !in_user;
      EMBEDDED: in_ready = !in_user && (embedded_done || !word_full || st_free);
      ACTIVE:   in_ready = !in_user && px_free;
      default:  in_ready = 1'b0;
    endcase
    if (abort) begin
      in_ready = 1'b0;
    end
  end

  assign take = in_valid & in_ready;

  assign timestamp_word = !clear & (state == EMBEDDED) & take & !embedded_done & word_full & (word_index == 5'd0);

  assign line_finished = line_end_beat & ((state == ACTIVE & take) | (state == PAD & px_free));
  assign line_cut      = state == ACTIVE & !in_last;
  assign line_sof      = state == PAD & pad_sof;

  // step conditions of the gated groups
  assign frame_start   = (state == WAIT_SOF | state == DROP) & take & in_user;
  assign frame_begin   = frame_start;
  assign embedded_beat = (state == EMBEDDED) & take & !embedded_done;
  assign fill_step     = (state == FILL) & st_free & !abort;
  assign store_load    = !clear & ((embedded_beat & word_full) | fill_step);
  assign pixel_step    = ((state == ACTIVE) & take) | ((state == PAD) & px_free & !abort);
  assign line_step     = !abort & line_finished & !line_sof & !last_line;

  // register group gates
  clock_gate u_timestamp_gate (
    .clk         (core_clk),
    .enable      (clock_enable & (!core_rst_n | timestamp_word)),
    .test_enable (scan_en),
    .gated_clk   (timestamp_clk)
  );

  clock_gate u_store_gate (
    .clk         (core_clk),
    .enable      (clock_enable & store_load),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  clock_gate u_accumulator_gate (
    .clk         (core_clk),
    .enable      (clock_enable & (clear | frame_start | embedded_beat | fill_step)),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  clock_gate u_pixel_gate (
    .clk         (core_clk),
    .enable      (clock_enable & !clear & pixel_step),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  clock_gate u_height_gate (
    .clk         (core_clk),
    .enable      (clock_enable & (clear | frame_start)),
    .test_enable (scan_en),
    .gated_clk   (height_clk)
  );

  clock_gate u_line_gate (
    .clk         (core_clk),
    .enable      (clock_enable & (clear | frame_start | line_step)),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (clock_enable & (clear | frame_start | pixel_step)),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // the timestamp is kept across a flush, as the frame count is
  always_ff @(posedge timestamp_clk) begin
    if (!core_rst_n) begin
      ts_value <= '0;
    end else begin
      ts_value <= merged[63:0];
    end
  end

  // embedded word to the store
  always_ff @(posedge store_clk) begin
    st_word  <= state == FILL ? acc : merged[63:0];
    st_index <= word_index;
  end

  // embedded line accumulator
  always_ff @(posedge accumulator_clk) begin
    if (clear) begin
      acc       <= '0;
      acc_bytes <= '0;
    end else if (frame_start) begin
      acc       <= {40'd0, in_data};
      acc_bytes <= 3'd3;
    end else if (state == FILL) begin
      acc       <= '0;
      acc_bytes <= '0;
    end else if (word_full) begin
      acc       <= {40'd0, merged[87:64]};
      acc_bytes <= acc_bytes - 3'd5;
    end else begin
      acc       <= merged[63:0];
      acc_bytes <= acc_bytes + 3'd3;
    end
  end

  always_ff @(posedge pixel_clk) begin
    px_data <= state == PAD ? '0 : in_data;
  end

  // per-frame and per-line positions
  always_ff @(posedge height_clk) begin
    if (clear) begin
      height_last <= '0;
    end else begin
      height_last <= cfg_frame_height == 11'd0 ? 11'd0 : cfg_frame_height - 11'd1;
    end
  end

  always_ff @(posedge line_clk) begin
    if (clear || frame_start) begin
      line <= '0;
    end else begin
      line <= line + 11'd1;
    end
  end

  always_ff @(posedge beat_clk) begin
    if (clear || frame_start || line_end_beat) begin
      beat <= '0;
    end else begin
      beat <= beat + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      state          <= WAIT_SOF;
      after_end      <= WAIT_SOF;
      fill_to_wait   <= 1'b0;
      pad_sof        <= 1'b0;
      cut_drop       <= 1'b0;
      in_frame       <= 1'b0;
      word_index     <= '0;
      embedded_done  <= 1'b0;
      px_valid       <= 1'b0;
      px_first       <= 1'b0;
      px_last        <= 1'b0;
      px_end         <= 1'b0;
      st_valid       <= 1'b0;
      st_last        <= 1'b0;
      ts_valid       <= 1'b0;
      ev_len_err     <= 1'b0;
      ev_height_err  <= 1'b0;
      ev_frame_start <= 1'b0;
    end else begin
      ts_valid       <= 1'b0;
      ev_len_err     <= 1'b0;
      ev_height_err  <= 1'b0;
      ev_frame_start <= 1'b0;
      if (px_ready) begin
        px_valid <= 1'b0;
      end
      if (st_ready) begin
        st_valid <= 1'b0;
      end

      if (abort) begin
        // receive reset: drop the line in progress and end the frame
        after_end <= WAIT_SOF;
        if (state == FRAME_END) begin
          if (px_free) begin
            px_valid  <= 1'b1;
            px_first  <= 1'b0;
            px_last   <= 1'b0;
            px_end    <= 1'b1;
            in_frame  <= 1'b0;
            state     <= WAIT_SOF;
          end
        end else if (in_frame) begin
          state <= FRAME_END;
        end else begin
          state <= WAIT_SOF;
        end
      end else begin
        case (state)
          WAIT_SOF, DROP: begin
            if (take && in_user) begin
              ev_frame_start <= 1'b1;
              in_frame       <= 1'b1;
              after_end      <= WAIT_SOF;
              word_index     <= '0;
              embedded_done  <= 1'b0;
              if (in_last) begin
                state        <= FILL;
                fill_to_wait <= 1'b0;
                ev_len_err   <= 1'b1;
              end else begin
                state <= EMBEDDED;
              end
            end else if (take && in_last && state == DROP) begin
              ev_height_err <= 1'b1;
            end
          end

          CUT: begin
            if (in_valid && in_user) begin
              state     <= cut_drop ? WAIT_SOF : FRAME_END;
              after_end <= WAIT_SOF;
            end else if (take && in_last) begin
              state <= cut_drop ? DROP : ACTIVE;
            end
          end

          EMBEDDED: begin
            if (in_valid && in_user) begin
              if (embedded_done) begin
                state <= FRAME_END;
              end else begin
                state        <= FILL;
                fill_to_wait <= 1'b1;
                ev_len_err   <= 1'b1;
              end
            end else if (take) begin
              if (!embedded_done) begin
                if (word_full) begin
                  st_valid   <= 1'b1;
                  st_last    <= word_index == 5'd31;
                  word_index <= word_index + 5'd1;
                  if (word_index == 5'd0) begin
                    ts_valid <= 1'b1;
                  end
                  if (word_index == 5'd31) begin
                    embedded_done <= 1'b1;
                  end
                end
              end
              if (in_last) begin
                if (embedded_done || (word_full && word_index == 5'd31)) begin
                  state <= ACTIVE;
                end else begin
                  state        <= FILL;
                  fill_to_wait <= 1'b0;
                  ev_len_err   <= 1'b1;
                end
              end
            end
          end

          // words of a short embedded line, the partial one then zeros
          FILL: begin
            if (st_free) begin
              st_valid   <= 1'b1;
              st_last    <= word_index == 5'd31;
              word_index <= word_index + 5'd1;
              if (word_index == 5'd31) begin
                embedded_done <= 1'b1;
                state         <= fill_to_wait ? FRAME_END : ACTIVE;
              end
            end
          end

          ACTIVE: begin
            if (in_valid && in_user) begin
              if (beat != 10'd0) begin
                state      <= PAD;
                pad_sof    <= 1'b1;
                ev_len_err <= 1'b1;
              end else begin
                state     <= FRAME_END;
                after_end <= WAIT_SOF;
              end
            end else if (take) begin
              px_valid  <= 1'b1;
              px_first  <= line == 11'd0 && beat == 10'd0;
              px_last   <= line_end_beat;
              px_end    <= 1'b0;
              if (line_end_beat) begin
                ev_len_err <= !in_last;
              end else begin
                if (in_last) begin
                  state      <= PAD;
                  pad_sof    <= 1'b0;
                  ev_len_err <= 1'b1;
                end
              end
            end
          end

          PAD: begin
            if (px_free) begin
              px_valid <= 1'b1;
              px_first <= 1'b0;
              px_last  <= line_end_beat;
              px_end   <= 1'b0;
            end
          end

          // the end goes out for every frame, with or without lines
          default: begin
            if (px_free) begin
              px_valid <= 1'b1;
              px_first <= 1'b0;
              px_last  <= 1'b0;
              px_end   <= 1'b1;
              in_frame <= 1'b0;
              state    <= after_end;
            end
          end
        endcase

        // next step after the last beat of an active line
        if (line_finished) begin
          if (line_sof) begin
            state     <= FRAME_END;
            after_end <= WAIT_SOF;
          end else if (last_line) begin
            state     <= FRAME_END;
            after_end <= line_cut ? CUT : DROP;
            cut_drop  <= 1'b1;
          end else begin
            state    <= line_cut ? CUT : ACTIVE;
            cut_drop <= 1'b0;
          end
        end
      end
    end
  end


endmodule
