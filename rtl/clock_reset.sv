module clock_reset (
  input  logic pll_a,
  input  logic pll_b,
  input  logic scan_clk,
  input  logic rx_clk,
  input  logic ts_clk,
  input  logic rst_n,
  input  logic rx_rst_n,
  input  logic ts_rst_n,
  input  logic test_mode,

  input  logic mode_request,
  output logic mode_now,
  output logic switching,

  output logic core_clk,
  output logic axi_clk,
  output logic rx_root_clk,
  output logic ts_root_clk,
  output logic isp_clk,
  output logic axi_clk_out,
  output logic axi_phase,

  output logic core_rst_n,
  output logic axi_rst_n,
  output logic rx_domain_rst_n,
  output logic ts_domain_rst_n
);

  logic mode_target;
  logic enable_a;
  logic enable_b;
  logic divider;
  logic phase_copy_n;
  logic core_hold;
  logic core_arst_n;
  logic run_a;
  logic mode_a;
  logic enable_b_seen;
  logic stopped_b_seen;
  logic reset_a;
  logic want_a;
  logic [1:0] reset_age_a;
  logic divider_high_a;
  logic run_b;
  logic mode_b;
  logic enable_a_seen;
  logic reset_b;
  logic want_b;
  logic [1:0] reset_age_b;
  logic divider_high_b;
  logic stopped_b;
  logic gated_a;
  logic gated_b;
  logic switched_clk_n;
  logic [1:0] enables_seen;
  logic settled;

  // pll_a side of the switch
  sync_bits #(.WIDTH(4)) u_sync_a (
    .clk   (pll_a),
    .rst_n (1'b1),
    .d     ({rst_n, mode_target, enable_b, stopped_b}),
    .q     ({run_a, mode_a, enable_b_seen, stopped_b_seen})
  );

  assign reset_a = ~run_a;
  assign want_a  = ~reset_a & ~mode_a;

  // reset age: forces the gate off after a few cycles in reset, which only matters for an unknown power-up state
  always_ff @(posedge pll_a) begin
    if (reset_a) begin
      reset_age_a <= {reset_age_a[0], 1'b1};
    end else begin
      reset_age_a <= 2'b00;
    end
  end

  // gate enable: on after the other side is seen off, off only at an edge that leaves the divider low
  always_ff @(posedge pll_a) begin
    if (reset_age_a[1]) begin
      enable_a <= 1'b0;
    end else if (enable_a) begin
      if (!want_a && divider_high_a) begin
        enable_a <= 1'b0;
      end
    end else if (want_a && !enable_b_seen) begin
      enable_a <= 1'b1;
    end
  end

  // divider copy: toggles with every core_clk edge that this side passes
  always_ff @(posedge pll_a) begin
    if (enable_a) begin
      divider_high_a <= ~divider_high_a;
    end else begin
      divider_high_a <= 1'b0;
    end
  end

  // core reset: asserted once both gates are off, so the asynchronous clears never meet a running clock
  always_ff @(posedge pll_a) begin
    core_hold <= reset_a & ~enable_a & stopped_b_seen;
  end

  // pll_b side of the switch

  sync_bits #(.WIDTH(3)) u_sync_b (
    .clk   (pll_b),
    .rst_n (1'b1),
    .d     ({rst_n, mode_target, enable_a}),
    .q     ({run_b, mode_b, enable_a_seen})
  );

  assign reset_b = ~run_b;
  assign want_b  = ~reset_b & mode_b;

  always_ff @(posedge pll_b) begin
    if (reset_b) begin
      reset_age_b <= {reset_age_b[0], 1'b1};
    end else begin
      reset_age_b <= 2'b00;
    end
  end

  always_ff @(posedge pll_b) begin
    if (reset_age_b[1]) begin
      enable_b <= 1'b0;
    end else if (enable_b) begin
      if (!want_b && divider_high_b) begin
        enable_b <= 1'b0;
      end
    end else if (want_b && !enable_a_seen) begin
      enable_b <= 1'b1;
    end
  end

  always_ff @(posedge pll_b) begin
    if (enable_b) begin
      divider_high_b <= ~divider_high_b;
    end else begin
      divider_high_b <= 1'b0;
    end
  end

  always_ff @(posedge pll_b) begin
    stopped_b <= reset_b & ~enable_b;
  end

  // switch gates, or and root test mux

  clock_gate u_gate_a (
    .clk         (pll_a),
    .enable      (enable_a),
    .test_enable (1'b0),
    .gated_clk   (gated_a)
  );

  clock_gate u_gate_b (
    .clk         (pll_b),
    .enable      (enable_b),
    .test_enable (1'b0),
    .gated_clk   (gated_b)
  );

  // the or and the root mux are inverting stages in pairs, so that the rise and fall
  // differences of one stage take away from the next instead of adding to them.
  clock_nor u_switch_or (
    .clk0      (gated_a),
    .clk1      (gated_b),
    .hold      (test_mode),
    .clk_out_n (switched_clk_n)
  );

  clock_root_mux u_core_mux (
    .clk0_n  (switched_clk_n),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  // in scan test the pll clocks are off, so the port reset stands in for the switch's own
  clock_mux u_core_reset_mux (
    .clk0    (~core_hold),
    .clk1    (rst_n),
    .select  (test_mode),
    .clk_out (core_arst_n)
  );

  // axi clock divider
  always_ff @(posedge core_clk or negedge core_arst_n) begin
    if (!core_arst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  // The divider is clocked at the root of the tree, so its core_clk readers would take a value
  // launched one tree insertion early. They read this copy instead, which is clocked at a leaf
  // and, one edge behind and inverted, equals the divider at every edge.
  always_ff @(posedge core_clk or negedge core_arst_n) begin
    if (!core_arst_n) begin
      phase_copy_n <= 1'b1;
    end else begin
      phase_copy_n <= divider;
    end
  end

  assign axi_phase = ~phase_copy_n;

  clock_mux u_axi_mux (
    .clk0    (divider),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (axi_clk)
  );

  // receive and time base test muxes
  clock_mux u_rx_mux (
    .clk0    (rx_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (rx_root_clk)
  );

  clock_mux u_ts_mux (
    .clk0    (ts_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (ts_root_clk)
  );

  // forwarded clocks
  clock_buffer u_isp_clock_buffer (
    .clk     (core_clk),
    .clk_out (isp_clk)
  );

  clock_buffer u_axi_clock_buffer (
    .clk     (axi_clk),
    .clk_out (axi_clk_out)
  );

  // domain resets
  reset_sync #(.STAGES(4)) u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_arst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync #(.STAGES(2)) u_axi_reset_sync (
    .clk       (axi_clk),
    .arst_n    (core_arst_n),
    .test_mode (test_mode),
    .rst_n     (axi_rst_n)
  );

  reset_sync #(.STAGES(2)) u_rx_reset_sync (
    .clk       (rx_root_clk),
    .arst_n    (rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (rx_domain_rst_n)
  );

  reset_sync #(.STAGES(2)) u_ts_reset_sync (
    .clk       (ts_root_clk),
    .arst_n    (ts_rst_n),
    .test_mode (test_mode),
    .rst_n     (ts_domain_rst_n)
  );

  // mode target: follows the request only between switches, so both sides always head for one mode

  sync_bits #(.WIDTH(2)) u_state_sync (
    .clk   (axi_clk),
    .rst_n (axi_rst_n),
    .d     ({enable_b, enable_a}),
    .q     (enables_seen)
  );

  assign settled = mode_target ? (enables_seen == 2'b10) : (enables_seen == 2'b01);

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      mode_target <= 1'b0;
    end else if (settled) begin
      mode_target <= mode_request;
    end
  end

  assign mode_now  = enables_seen[1];
  assign switching = ~settled | (mode_request != mode_target);

endmodule
