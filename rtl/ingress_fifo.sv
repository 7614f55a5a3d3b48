module ingress_fifo #(
  parameter int DEPTH = 16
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

  input  logic        discard,
  output logic        out_valid,
  output logic [23:0] out_data,
  output logic        out_user,
  output logic        out_last,
  input  logic        out_ready,
  output logic        read_rst_n
);

  function automatic int address_width(int entries);
    int width;
    width = 1;
    while ((1 << width) < entries) begin
      width++;
    end
    return width;
  endfunction

  localparam int AW = address_width(DEPTH);

  // the Gray pointers wrap at a power of two, so no other depth keeps every entry
  if (DEPTH != 8 && DEPTH != 16 && DEPTH != 32) begin : g_depth_check
    $error("ingress_fifo: DEPTH is %0d, and must be 8, 16 or 32", DEPTH);
  end

  // a far reset reaches a side in 2 or 3 of its cycles and the write pointer that it clears
  // reaches the read side in 4 or 5, so the read side is in reset before it can take that jump
  localparam int POINTER_STAGES = 4;

  logic [DEPTH-1:0][25:0] words;

  // side resets
  logic          write_near_rst_n;
  logic          write_far_catch_n;
  logic          write_far_sync_n;
  logic          write_far_rst_n;
  logic          write_rst_n;
  logic          read_near_rst_n;
  logic          read_far_catch_n;
  logic          read_far_sync_n;
  logic          read_far_rst_n;

  logic          read_alive;
  logic [AW:0]   write_bin;
  logic [AW:0]   write_bin_next;
  logic [AW:0]   write_gray;
  logic [AW:0]   write_gray_next;
  logic [AW:0]   read_gray_rx;
  logic          full_next;
  logic          push;

  logic [AW:0]   read_bin;
  logic [AW:0]   read_bin_next;
  logic [AW:0]   read_gray;
  logic [AW:0]   write_gray_core;
  logic          empty;
  logic          consume;
  logic          pop;

  // Either reset clears both sides. A far reset lands only on the catch stages' clears, and two
  // more stages take both of its edges onto the side's own clock.
  reset_sync u_write_reset (
    .clk       (rx_clk),
    .arst_n    (rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (write_near_rst_n)
  );

  reset_sync u_write_far_catch (
    .clk       (rx_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (write_far_catch_n)
  );

  sync_bits u_write_far_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (write_far_catch_n),
    .q     (write_far_sync_n)
  );

  clock_mux u_write_far_mux (
    .clk0    (write_far_sync_n),
    .clk1    (core_rst_n),
    .select  (test_mode),
    .clk_out (write_far_rst_n)
  );

  assign write_rst_n = write_near_rst_n & write_far_rst_n;

  reset_sync u_read_reset (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (read_near_rst_n)
  );

  reset_sync u_read_far_catch (
    .clk       (core_clk),
    .arst_n    (rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (read_far_catch_n)
  );

  sync_bits u_read_far_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (read_far_catch_n),
    .q     (read_far_sync_n)
  );

  clock_mux u_read_far_mux (
    .clk0    (read_far_sync_n),
    .clk1    (rx_rst_n),
    .select  (test_mode),
    .clk_out (read_far_rst_n)
  );

  assign read_rst_n = read_near_rst_n & read_far_rst_n;

  sync_bits u_read_alive (
    .clk   (rx_clk),
    .rst_n (write_rst_n),
    .d     (read_rst_n),
    .q     (read_alive)
  );

  // write side
  assign push            = cam_tvalid & cam_tready;
  assign write_bin_next  = write_bin + (AW+1)'(push);
  assign write_gray_next = write_bin_next ^ (write_bin_next >> 1);
  assign full_next       = write_gray_next == {~read_gray_rx[AW:AW-1], read_gray_rx[AW-2:0]};

  always_ff @(posedge rx_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_gray <= '0;
      cam_tready <= 1'b0;
    end else begin
      write_gray <= write_gray_next;
      cam_tready <= !full_next & read_alive;
    end
  end

  // The binary pointer clears only at an edge, after cam_tready is low. Cleared at once it could
  // open entry 0's clock gate for an edge, and the read side can still be reading that entry.
  always_ff @(posedge rx_clk) begin
    if (!write_rst_n) begin
      write_bin <= '0;
    end else begin
      write_bin <= write_bin_next;
    end
  end

  // storage, each entry a register of its own clocked only by its own write, so that the
  // entries elaborate as registers and not as a memory
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [25:0] word;

    clock_gate u_clock_gate (
      .clk         (rx_clk),
      .enable      (push && write_bin[AW-1:0] == AW'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {cam_tlast, cam_tuser, cam_tdata};
    end

    assign words[i] = word;
  end

  sync_bits #(
    .WIDTH (AW + 1)
  ) u_read_sync (
    .clk   (rx_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_rx)
  );

  // read side, on the ungated clock so that a disabled camera still drains
  sync_bits #(
    .WIDTH  (AW + 1),
    .STAGES (POINTER_STAGES)
  ) u_write_sync (
    .clk   (core_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign empty         = read_gray == write_gray_core;
  assign consume       = out_valid & (out_ready | discard);
  assign pop           = !empty & (!out_valid | consume);
  assign read_bin_next = read_bin + (AW+1)'(pop);

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      out_valid <= 1'b0;
    end else if (pop) begin
      out_valid <= 1'b1;
    end else if (consume) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      {out_last, out_user, out_data} <= words[read_bin[AW-1:0]];
    end
  end

endmodule
