module camera_lane #(
  parameter int DEPTH = ca_pkg::FIFO_DEPTH
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic [23:0] cam_tdata,
  input  logic        cam_tvalid,
  input  logic        cam_tuser,
  input  logic        cam_tlast,
  output logic        cam_tready,

  input  logic        cfg_enable,
  input  logic [10:0] cfg_frame_height,

  output logic [10:0] lines_stored,
  output logic        frame_open,
  output logic        frame_ended,
  input  logic        release_frame,
  input  logic        guard_off,
  input  logic [20:0] need_pos,

  input  logic        rd_en,
  input  logic [10:0] rd_addr,
  output logic [38:0] rd_data,

  output logic        ev_len_err,
  output logic        ev_height_err,
  output logic        ev_frame_start,
  output logic        frame_started,

  output logic        ts_valid,
  output logic [63:0] ts_value,

  output logic        st_valid,
  output logic [63:0] st_word,
  output logic [4:0]  st_index,
  output logic        st_last,
  input  logic        st_ready
);

  logic        enable_q;
  logic [1:0]  flush_q;
  logic        flush;
  logic        reset_seen;
  logic        clear;
  logic        gate_enable;
  logic        run;
  logic        camera_clk;

  logic        read_rst_n;
  logic        fifo_valid;
  logic [23:0] fifo_data;
  logic        fifo_user;
  logic        fifo_last;
  logic        parser_ready;

  logic        px_valid;
  logic [23:0] px_data;
  logic        px_first;
  logic        px_last;
  logic        px_end;
  logic        px_ready;
  logic [1:0]  px_frames;
  logic        packer_hold;

  logic        packer_valid;
  logic [38:0] packer_word;
  logic        packer_first;
  logic        packer_last;
  logic        packer_end;
  logic        bank_ready;

  logic        parser_st_valid;
  logic        parser_ts_valid;
  logic        parser_len_err;
  logic        parser_height_err;
  logic        parser_frame_start;

  // flush for two cycles when the camera is enabled
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enable_q <= 1'b0;
      flush_q  <= 2'b00;
    end else begin
      enable_q <= cfg_enable;
      flush_q  <= {flush_q[0], cfg_enable & !enable_q};
    end
  end

  always_ff @(posedge core_clk) begin
    reset_seen <= !read_rst_n;
  end

  assign flush       = flush_q != 2'b00;
  assign clear       = !core_rst_n | flush;
  assign gate_enable = enable_q | flush | reset_seen;

  // Handshakes with ungated logic count only in cycles that end with an edge of the
  // camera clock, otherwise a stopped parser would be seen to repeat its last transfer.
  assign run = gate_enable & !clear;

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (camera_clk)
  );

  ingress_fifo #(
    .DEPTH (DEPTH)
  ) u_ingress_fifo (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .cam_tdata  (cam_tdata),
    .cam_tvalid (cam_tvalid),
    .cam_tuser  (cam_tuser),
    .cam_tlast  (cam_tlast),
    .cam_tready (cam_tready),
    .discard    (!enable_q),
    .out_valid  (fifo_valid),
    .out_data   (fifo_data),
    .out_user   (fifo_user),
    .out_last   (fifo_last),
    .out_ready  (parser_ready & run & !packer_hold),
    .read_rst_n (read_rst_n)
  );

  // The parser and packer gate their wide registers from core_clk, with the camera gate's
  // enable in each enable, because a gate behind the camera gate would add to the insertion delay.
  frame_parser u_frame_parser (
    .clk              (camera_clk),
    .core_clk         (core_clk),
    .clock_enable     (gate_enable),
    .scan_en          (scan_en),
    .core_rst_n       (core_rst_n),
    .clear            (clear),
    .abort            (reset_seen),
    .cfg_frame_height (cfg_frame_height),
    .in_valid         (fifo_valid & run & !packer_hold),
    .in_data          (fifo_data),
    .in_user          (fifo_user),
    .in_last          (fifo_last),
    .in_ready         (parser_ready),
    .px_valid         (px_valid),
    .px_data          (px_data),
    .px_first         (px_first),
    .px_last          (px_last),
    .px_end           (px_end),
    .px_ready         (px_ready),
    .px_frames        (px_frames),
    .st_valid         (parser_st_valid),
    .st_word          (st_word),
    .st_index         (st_index),
    .st_last          (st_last),
    .st_ready         (st_ready & run),
    .ts_valid         (parser_ts_valid),
    .ts_value         (ts_value),
    .ev_len_err       (parser_len_err),
    .ev_height_err    (parser_height_err),
    .ev_frame_start   (parser_frame_start),
    .frame_begin      (frame_started)
  );

  assign st_valid       = parser_st_valid & run;
  assign ts_valid       = parser_ts_valid & run;
  assign ev_len_err     = parser_len_err & run;
  assign ev_height_err  = parser_height_err & run;
  assign ev_frame_start = parser_frame_start & run;

  // On enable the bank keeps its frame, and the end of frame that the packer sends in the flush
  // ends it short, or as a frame of no lines if none of its words reached the bank. The merger
  // still sends its stored lines and releases it as usual.
  line_packer u_line_packer (
    .clk          (camera_clk),
    .core_clk     (core_clk),
    .clock_enable (gate_enable),
    .scan_en      (scan_en),
    .clear        (!core_rst_n),
    .close        (flush),
    .in_valid     (px_valid),
    .in_data      (px_data),
    .in_first     (px_first),
    .in_last      (px_last),
    .in_end       (px_end),
    .in_frames    (px_frames),
    .in_ready     (px_ready),
    .in_hold      (packer_hold),
    .out_valid    (packer_valid),
    .out_word     (packer_word),
    .out_first    (packer_first),
    .out_last     (packer_last),
    .out_end      (packer_end),
    .out_ready    (bank_ready & run)
  );

  line_bank u_line_bank (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .wr_valid      (packer_valid & run),
    .wr_word       (packer_word),
    .wr_first      (packer_first),
    .wr_last       (packer_last),
    .wr_end        (packer_end),
    .wr_ready      (bank_ready),
    .release_frame (release_frame),
    .guard_off     (guard_off),
    .need_pos      (need_pos),
    .lines_stored  (lines_stored),
    .frame_open    (frame_open),
    .frame_ended   (frame_ended),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data)
  );

endmodule
