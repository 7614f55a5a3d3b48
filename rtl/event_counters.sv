module event_counters
  import ca_pkg::*;
(
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            axi_phase,
  input  logic            scan_en,

  input  logic [7:0]      ev_len_err,
  input  logic [7:0]      ev_par_err,
  input  logic [7:0]      ev_frame_start,
  input  logic [7:0]      ev_height_err,
  input  logic [7:0]      ev_timeout,
  input  logic [7:0]      ev_store_done,

  input  logic            clear_valid,
  input  logic [2:0]      clear_kind,
  input  logic [2:0]      clear_camera,
  input  logic [4:0]      clear_irq,

  output logic [7:0][15:0] len_err_count,
  output logic [7:0][15:0] par_err_count,
  output logic [7:0][15:0] frame_count,
  output logic [7:0][15:0] height_err_count,
  output logic [7:0][15:0] timeout_count,
  output logic [4:0]       irq_core
);

  logic [7:0] len_err_event;
  logic [7:0] par_err_event;
  logic [7:0] frame_event;
  logic [7:0] height_err_event;
  logic [7:0] timeout_event;
  logic [7:0] store_done_event;
  logic       take_clear;
  logic [7:0] camera_select;
  logic [7:0] clear_len_err;
  logic [7:0] clear_par_err;
  logic [7:0] clear_frame;
  logic [7:0] clear_height_err;
  logic [7:0] clear_timeout;
  logic       clear_irq_bits;
  logic [4:0] clear_irq_mask;
  logic [4:0] irq_set;

  // event registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      len_err_event    <= '0;
      par_err_event    <= '0;
      frame_event      <= '0;
      height_err_event <= '0;
      timeout_event    <= '0;
      store_done_event <= '0;
    end else begin
      len_err_event    <= ev_len_err;
      par_err_event    <= ev_par_err;
      frame_event      <= ev_frame_start;
      height_err_event <= ev_height_err;
      timeout_event    <= ev_timeout;
      store_done_event <= ev_store_done;
    end
  end

  // a clear from the register file is held for one axi_clk cycle and is taken in its second core_clk cycle only
  assign take_clear = clear_valid & axi_phase;

  always_comb begin
    camera_select = '0;
    camera_select[clear_camera] = take_clear;
  end

  // decoded clears, registered ahead of the counters' fanout
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_len_err    <= '0;
      clear_par_err    <= '0;
      clear_frame      <= '0;
      clear_height_err <= '0;
      clear_timeout    <= '0;
      clear_irq_bits   <= 1'b0;
      clear_irq_mask   <= '0;
    end else begin
      clear_len_err    <= clear_kind == KIND_LEN_ERR ? camera_select : 8'd0;
      clear_par_err    <= clear_kind == KIND_PAR_ERR ? camera_select : 8'd0;
      clear_frame      <= clear_kind == KIND_FRAME_CNT ? camera_select : 8'd0;
      clear_height_err <= clear_kind == KIND_HEIGHT_ERR ? camera_select : 8'd0;
      clear_timeout    <= clear_kind == KIND_TIMEOUT ? camera_select : 8'd0;
      clear_irq_bits   <= take_clear & (clear_kind == KIND_IRQ);
      clear_irq_mask   <= clear_irq;
    end
  end

  // counters, one clock gate each
  for (genvar c = 0; c < 8; c++) begin : g_count
    logic len_err_clk;
    logic par_err_clk;
    logic frame_clk;
    logic height_err_clk;
    logic timeout_clk;

    clock_gate u_len_err_gate (
      .clk         (core_clk),
      .enable      (clear_len_err[c] | (len_err_event[c] & len_err_count[c] != 16'hFFFF) | !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (len_err_clk)
    );

    always_ff @(posedge len_err_clk) begin
      if (!core_rst_n) begin
        len_err_count[c] <= '0;
      end else if (clear_len_err[c]) begin
        len_err_count[c] <= {15'd0, len_err_event[c]};
      end else begin
        len_err_count[c] <= len_err_count[c] + 16'd1;
      end
    end

    clock_gate u_par_err_gate (
      .clk         (core_clk),
      .enable      (clear_par_err[c] | (par_err_event[c] & par_err_count[c] != 16'hFFFF) | !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (par_err_clk)
    );

    always_ff @(posedge par_err_clk) begin
      if (!core_rst_n) begin
        par_err_count[c] <= '0;
      end else if (clear_par_err[c]) begin
        par_err_count[c] <= {15'd0, par_err_event[c]};
      end else begin
        par_err_count[c] <= par_err_count[c] + 16'd1;
      end
    end

    clock_gate u_frame_gate (
      .clk         (core_clk),
      .enable      (clear_frame[c] | frame_event[c] | !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
      if (!core_rst_n) begin
        frame_count[c] <= '0;
      end else if (clear_frame[c]) begin
        frame_count[c] <= {15'd0, frame_event[c]};
      end else begin
        frame_count[c] <= frame_count[c] + 16'd1;
      end
    end

    clock_gate u_height_err_gate (
      .clk         (core_clk),
      .enable      (clear_height_err[c] | (height_err_event[c] & height_err_count[c] != 16'hFFFF) | !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (height_err_clk)
    );

    always_ff @(posedge height_err_clk) begin
      if (!core_rst_n) begin
        height_err_count[c] <= '0;
      end else if (clear_height_err[c]) begin
        height_err_count[c] <= {15'd0, height_err_event[c]};
      end else begin
        height_err_count[c] <= height_err_count[c] + 16'd1;
      end
    end

    clock_gate u_timeout_gate (
      .clk         (core_clk),
      .enable      (clear_timeout[c] | (timeout_event[c] & timeout_count[c] != 16'hFFFF) | !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (timeout_clk)
    );

    always_ff @(posedge timeout_clk) begin
      if (!core_rst_n) begin
        timeout_count[c] <= '0;
      end else if (clear_timeout[c]) begin
        timeout_count[c] <= {15'd0, timeout_event[c]};
      end else begin
        timeout_count[c] <= timeout_count[c] + 16'd1;
      end
    end
  end

  // interrupt bits raised in core_clk; a set in the cycle of a clear wins
  assign irq_set = {|store_done_event, |timeout_event, |height_err_event, |len_err_event, |par_err_event};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      irq_core <= '0;
    end else if (clear_irq_bits) begin
      irq_core <= (irq_core & ~clear_irq_mask) | irq_set;
    end else begin
      irq_core <= irq_core | irq_set;
    end
  end

endmodule
