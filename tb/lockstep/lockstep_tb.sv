module lockstep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ca_model_pkg::*;
  import ca_tb_pkg::*;

  // outputs are sampled this long after each edge, once both designs have settled
  localparam realtime SETTLE = 0.01;

  // shared inputs
  wire pll_a;
  wire pll_b;
  wire scan_clk;
  wire rx_clk;
  wire ts_clk;
  wire rst_n;
  wire rx_rst_n;
  wire ts_rst_n;
  wire test_mode;
  wire scan_en;
  wire [15:0] scan_in;
  wire [191:0] cam_tdata;
  wire [7:0] cam_tvalid;
  wire [7:0] cam_tuser;
  wire [7:0] cam_tlast;
  wire isp_tready;
  wire [12:0] axi_awaddr;
  wire axi_awvalid;
  wire [31:0] axi_wdata;
  wire [3:0] axi_wstrb;
  wire axi_wvalid;
  wire axi_bready;
  wire [12:0] axi_araddr;
  wire axi_arvalid;
  wire axi_rready;
  wire [63:0] ts_time;
  wire done;

  // outputs of the working design
  wire [15:0] scan_out;
  wire [7:0] cam_tready;
  wire isp_clk;
  wire [35:0] isp_tdata;
  wire isp_tvalid;
  wire isp_tlast;
  wire isp_tuser;
  wire [2:0] isp_tdest;
  wire axi_awready;
  wire axi_wready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  wire axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rvalid;
  wire axi_irq;
  wire axi_clk_out;
  wire [7:0] fsync;

  // outputs of release 1.1 with the repairs
  wire [15:0] released_scan_out;
  wire [7:0] released_cam_tready;
  wire released_isp_clk;
  wire [35:0] released_isp_tdata;
  wire released_isp_tvalid;
  wire released_isp_tlast;
  wire released_isp_tuser;
  wire [2:0] released_isp_tdest;
  wire released_axi_awready;
  wire released_axi_wready;
  wire [1:0] released_axi_bresp;
  wire released_axi_bvalid;
  wire released_axi_arready;
  wire [31:0] released_axi_rdata;
  wire [1:0] released_axi_rresp;
  wire released_axi_rvalid;
  wire released_axi_irq;
  wire released_axi_clk_out;
  wire [7:0] released_fsync;

  capture_aligner working (
    .pll_a(pll_a),
    .pll_b(pll_b),
    .scan_clk(scan_clk),
    .rx_clk(rx_clk),
    .ts_clk(ts_clk),
    .rst_n(rst_n),
    .rx_rst_n(rx_rst_n),
    .ts_rst_n(ts_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cam_tdata(cam_tdata),
    .cam_tvalid(cam_tvalid),
    .cam_tuser(cam_tuser),
    .cam_tlast(cam_tlast),
    .cam_tready(cam_tready),
    .isp_clk(isp_clk),
    .isp_tdata(isp_tdata),
    .isp_tvalid(isp_tvalid),
    .isp_tready(isp_tready),
    .isp_tlast(isp_tlast),
    .isp_tuser(isp_tuser),
    .isp_tdest(isp_tdest),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_irq(axi_irq),
    .axi_clk_out(axi_clk_out),
    .ts_time(ts_time),
    .fsync(fsync)
  );

  ref_capture_aligner released (
    .pll_a(pll_a),
    .pll_b(pll_b),
    .scan_clk(scan_clk),
    .rx_clk(rx_clk),
    .ts_clk(ts_clk),
    .rst_n(rst_n),
    .rx_rst_n(rx_rst_n),
    .ts_rst_n(ts_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(released_scan_out),
    .cam_tdata(cam_tdata),
    .cam_tvalid(cam_tvalid),
    .cam_tuser(cam_tuser),
    .cam_tlast(cam_tlast),
    .cam_tready(released_cam_tready),
    .isp_clk(released_isp_clk),
    .isp_tdata(released_isp_tdata),
    .isp_tvalid(released_isp_tvalid),
    .isp_tready(isp_tready),
    .isp_tlast(released_isp_tlast),
    .isp_tuser(released_isp_tuser),
    .isp_tdest(released_isp_tdest),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(released_axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(released_axi_wready),
    .axi_bresp(released_axi_bresp),
    .axi_bvalid(released_axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(released_axi_arready),
    .axi_rdata(released_axi_rdata),
    .axi_rresp(released_axi_rresp),
    .axi_rvalid(released_axi_rvalid),
    .axi_rready(axi_rready),
    .axi_irq(released_axi_irq),
    .axi_clk_out(released_axi_clk_out),
    .ts_time(ts_time),
    .fsync(released_fsync)
  );

  lockstep_driver driver (
    .pll_a(pll_a),
    .pll_b(pll_b),
    .scan_clk(scan_clk),
    .rx_clk(rx_clk),
    .ts_clk(ts_clk),
    .rst_n(rst_n),
    .rx_rst_n(rx_rst_n),
    .ts_rst_n(ts_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_clk_out(axi_clk_out),
    .ts_time(ts_time),
    .done(done)
  );

  // the sources and the sink follow the working design's handshakes, which the compare holds
  // equal to the reference
  for (genvar c = 0; c < NUM_CAMERAS; c++) begin : g_source
    camera_source u_source (
      .clk(rx_clk),
      .camera(3'(c)),
      .tdata(cam_tdata[24*c +: 24]),
      .tvalid(cam_tvalid[c]),
      .tuser(cam_tuser[c]),
      .tlast(cam_tlast[c]),
      .tready(cam_tready[c])
    );
  end

  isp_sink u_sink (
    .clk(isp_clk),
    .tdata(isp_tdata),
    .tvalid(isp_tvalid),
    .tlast(isp_tlast),
    .tuser(isp_tuser),
    .tdest(isp_tdest),
    .tready(isp_tready)
  );

  // Parity faults are made by inverting one bit of the same word in both copies' line bank at
  // a falling core edge, when no bank is accessed. The fault package of the macro models arms a
  // single write, so it cannot reach both copies at one edge.
  int flip_camera;
  int flip_address;
  int flip_bit;
  int flips = 0;
  event flip_event;

  for (genvar c = 0; c < NUM_CAMERAS; c++) begin : g_flip
    always @(flip_event) begin
      if (flip_camera == c) begin
        working.g_cam[c].u_lane.u_line_bank.u_sram.u_macro.mem[flip_address][flip_bit] =
          !working.g_cam[c].u_lane.u_line_bank.u_sram.u_macro.mem[flip_address][flip_bit];
        released.g_cam[c].u_lane.u_line_bank.u_sram.u_macro.mem[flip_address][flip_bit] =
          !released.g_cam[c].u_lane.u_line_bank.u_sram.u_macro.mem[flip_address][flip_bit];
      end
    end
  end

  initial begin
    wait (rst_n === 1'b1);
    while (done !== 1'b1) begin
      #(1000 + random_range(0, 8000));
      @(negedge isp_clk);
      flip_camera = random_range(0, NUM_CAMERAS - 1);
      flip_address = random_range(0, 2047);
      flip_bit = random_range(0, 38);
      flips++;
      -> flip_event;
    end
  end

  // compare
  typedef enum int {
    GROUP_CLOCKS,
    GROUP_CAMERA,
    GROUP_ISP,
    GROUP_AXI,
    GROUP_FSYNC,
    GROUP_SCAN
  } group_e;

  localparam int GROUPS = 6;

  longint compares [string];
  longint changes [string];
  logic [63:0] last_value [string];
  group_e group_of [string];
  longint mismatches = 0;
  int fsync_rises [NUM_CAMERAS];
  logic [7:0] fsync_before = '0;

  function automatic void summary();
    longint group_compares [GROUPS];
    longint group_changes [GROUPS];
    longint total = 0;
    bit empty = 0;
    int pulses = 0;
    for (int g = 0; g < GROUPS; g++) begin
      group_compares[g] = 0;
      group_changes[g] = 0;
    end
    foreach (compares[port]) begin
      group_compares[group_of[port]] += compares[port];
      group_changes[group_of[port]] += changes[port];
      total += compares[port];
      $display("port %s: %0d compares, %0d changes", port, compares[port], changes[port]);
    end
    for (int g = 0; g < GROUPS; g++) begin
      $display("group %s: %0d compares, %0d changes", group_e'(g).name().substr(6, group_e'(g).name().len() - 1),
               group_compares[g], group_changes[g]);
      if (group_compares[g] == 0) empty = 1;
    end
    for (int c = 0; c < NUM_CAMERAS; c++) pulses += fsync_rises[c];
    $display("stimulus: seed %0d, %0.1f us, %0d frames queued, %0d isp beats, %0d fsync pulses, %0d writes (%0d frame count clears, %0d ctrl), %0d reads (%0d in the store window)",
             driver.seed, $realtime / 1000.0, driver.frames_queued, isp_beats, pulses, driver.writes_done,
             driver.frame_count_clears, driver.enable_changes, driver.reads_done, driver.store_reads_done);
    $display("stimulus: %0d mode switches, %0d core, %0d rx and %0d ts resets, %0d time steps, %0d line bank bit flips, %0d handshake timeouts",
             driver.mode_switches, driver.core_resets, driver.rx_resets, driver.ts_resets, driver.time_steps, flips,
             driver.handshake_timeouts);
    $display("stimulus: %0d frame groups started together, %0d scan_clk cycles in test mode",
             driver.aligned_groups, driver.scan_test_cycles);
    $display("%0d compares, %0d mismatches", total, mismatches);
    if (mismatches != 0) $display("LOCKSTEP FAIL");
    else if (empty || total == 0) $display("LOCKSTEP FAIL: a port group was never compared");
    else if (isp_beats == 0 || driver.reads_done == 0 || pulses == 0) $display("LOCKSTEP FAIL: the stimulus reached no egress beat, read or fsync pulse");
    else $display("LOCKSTEP PASS");
  endfunction

  function automatic void compare_port(group_e group, string port, logic [63:0] value, logic [63:0] reference);
    if (!compares.exists(port)) begin
      compares[port] = 0;
      changes[port] = 0;
      group_of[port] = group;
      last_value[port] = value;
    end
    compares[port]++;
    if (value !== last_value[port]) changes[port]++;
    last_value[port] = value;
    if (value !== reference) begin
      mismatches++;
      $error("LOCKSTEP MISMATCH on %s at %0.3f ns: working %0h, reference %0h", port, $realtime, value, reference);
      summary();
      $finish;
    end
  endfunction

  // clock outputs at each edge of either PLL, every other output at each edge of its own clock
  always @(pll_a) begin
    #(SETTLE);
    compare_port(GROUP_CLOCKS, "isp_clk", isp_clk, released_isp_clk);
    compare_port(GROUP_CLOCKS, "axi_clk_out", axi_clk_out, released_axi_clk_out);
  end

  always @(pll_b) begin
    #(SETTLE);
    compare_port(GROUP_CLOCKS, "isp_clk", isp_clk, released_isp_clk);
    compare_port(GROUP_CLOCKS, "axi_clk_out", axi_clk_out, released_axi_clk_out);
  end

  always @(rx_clk) begin
    #(SETTLE);
    compare_port(GROUP_CAMERA, "cam_tready", cam_tready, released_cam_tready);
  end

  always @(isp_clk) begin
    #(SETTLE);
    compare_port(GROUP_ISP, "isp_tdata", isp_tdata, released_isp_tdata);
    compare_port(GROUP_ISP, "isp_tvalid", isp_tvalid, released_isp_tvalid);
    compare_port(GROUP_ISP, "isp_tlast", isp_tlast, released_isp_tlast);
    compare_port(GROUP_ISP, "isp_tuser", isp_tuser, released_isp_tuser);
    compare_port(GROUP_ISP, "isp_tdest", isp_tdest, released_isp_tdest);
  end

  always @(axi_clk_out) begin
    #(SETTLE);
    compare_port(GROUP_AXI, "axi_awready", axi_awready, released_axi_awready);
    compare_port(GROUP_AXI, "axi_wready", axi_wready, released_axi_wready);
    compare_port(GROUP_AXI, "axi_bresp", axi_bresp, released_axi_bresp);
    compare_port(GROUP_AXI, "axi_bvalid", axi_bvalid, released_axi_bvalid);
    compare_port(GROUP_AXI, "axi_arready", axi_arready, released_axi_arready);
    compare_port(GROUP_AXI, "axi_rdata", axi_rdata, released_axi_rdata);
    compare_port(GROUP_AXI, "axi_rresp", axi_rresp, released_axi_rresp);
    compare_port(GROUP_AXI, "axi_rvalid", axi_rvalid, released_axi_rvalid);
    compare_port(GROUP_AXI, "axi_irq", axi_irq, released_axi_irq);
  end

  always @(ts_clk) begin
    #(SETTLE);
    compare_port(GROUP_FSYNC, "fsync", fsync, released_fsync);
    for (int c = 0; c < NUM_CAMERAS; c++)
      if (fsync[c] === 1'b1 && fsync_before[c] !== 1'b1) fsync_rises[c]++;
    fsync_before = fsync;
  end

  always @(scan_clk) begin
    #(SETTLE);
    compare_port(GROUP_SCAN, "scan_out", scan_out, released_scan_out);
    if (test_mode === 1'b1) begin
      compare_port(GROUP_CLOCKS, "isp_clk", isp_clk, released_isp_clk);
      compare_port(GROUP_CLOCKS, "axi_clk_out", axi_clk_out, released_axi_clk_out);
    end
  end

  initial begin
    for (int c = 0; c < NUM_CAMERAS; c++) fsync_rises[c] = 0;
    wait (done === 1'b1);
    summary();
    $finish;
  end

endmodule
