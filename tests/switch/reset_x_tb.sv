module reset_x_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam realtime PLL_A_PERIOD = 0.947;
  localparam realtime PLL_B_PERIOD = 1.347;
  localparam realtime RX_PERIOD = 4.0;
  localparam realtime TS_PERIOD = 8.0;
  localparam realtime RST_MIN = 32 * PLL_B_PERIOD;
  localparam realtime RX_RST_MIN = 8 * RX_PERIOD;
  localparam realtime TS_RST_MIN = 8 * TS_PERIOD;
  localparam realtime START = 2.0;
  localparam realtime WINDOW = 600.0;

  string bad = "none";

  // every input is unknown until the clocks start
  logic pll_a;
  logic pll_b;
  logic rx_clk;
  logic ts_clk;
  logic scan_clk;
  logic rst_n;
  logic rx_rst_n;
  logic ts_rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [191:0] cam_tdata;
  logic [7:0] cam_tvalid;
  logic [7:0] cam_tuser;
  logic [7:0] cam_tlast;
  logic isp_tready;
  logic [12:0] axi_awaddr;
  logic axi_awvalid;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_bready;
  logic [12:0] axi_araddr;
  logic axi_arvalid;
  logic axi_rready;
  logic [63:0] ts_time;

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

  capture_aligner dut (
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

  // control outputs, in the order of the names below
  wire [35:0] control = {cam_tready, isp_tvalid, isp_tlast, isp_tuser, axi_awready, axi_wready, axi_bvalid,
                         axi_arready, axi_rvalid, axi_irq, fsync, isp_clk, axi_clk_out};
  string names [13] = '{"cam_tready", "isp_tvalid", "isp_tlast", "isp_tuser", "axi_awready", "axi_wready",
                        "axi_bvalid", "axi_arready", "axi_rvalid", "axi_irq", "fsync", "isp_clk", "axi_clk_out"};
  int widths [13] = '{8, 1, 1, 1, 1, 1, 1, 1, 1, 1, 8, 1, 1};

  int failures = 0;
  bit checking = 0;
  bit [12:0] unknown_seen = '0;

  function automatic void check_outputs();
    int low;
    string value;
    low = 36;
    for (int i = 0; i < 13; i++) begin
      low -= widths[i];
      value = "";
      for (int b = widths[i] - 1; b >= 0; b--) begin
        value = {value, $sformatf("%b", control[low + b])};
      end
      if ($isunknown(control[low +: 8] & 8'((9'd1 << widths[i]) - 1)) && !unknown_seen[i]) begin
        $display("FAIL %s is %s at %0.3f ns, after the resets", names[i], value, $realtime);
        unknown_seen[i] = 1;
        failures++;
      end
    end
  endfunction

  always @(control) begin
    if (checking) begin
      check_outputs();
    end
  end

  // clocks from START, each at its own phase
  task automatic run_clock(ref logic clk, input realtime period, input realtime phase);
    clk = 1'b0;
    #(phase);
    forever begin
      clk = 1'b1;
      #(period / 2);
      clk = 1'b0;
      #(period / 2);
    end
  endtask

  initial begin
    #(START);
    fork
      run_clock(pll_a, PLL_A_PERIOD, 0.31);
      run_clock(pll_b, PLL_B_PERIOD, 0.77);
      run_clock(rx_clk, RX_PERIOD, 1.3);
      run_clock(ts_clk, TS_PERIOD, 2.9);
    join_none
  end

  always @(negedge ts_clk) begin
    ts_time <= ts_time + 64'd8;
  end

  initial begin
    realtime scale;
    void'($value$plusargs("bad=%s", bad));
    // a bad input: resets held for an eighth of their minimum
    scale = bad == "short_reset" ? 0.125 : 1.0;

    #(START);
    $display("control outputs at %0.3f ns, before the resets: %b", $realtime, control);
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cam_tdata = '0;
    cam_tvalid = '0;
    cam_tuser = '0;
    cam_tlast = '0;
    isp_tready = 1'b1;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    ts_time = 64'd1000;
    rst_n = 1'b0;
    rx_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    fork
      #(scale * RST_MIN) rst_n = 1'b1;
      #(scale * RX_RST_MIN) rx_rst_n = 1'b1;
      #(scale * TS_RST_MIN) ts_rst_n = 1'b1;
    join
    $display("control outputs at %0.3f ns, as the last reset is released: %b", $realtime, control);

    checking = 1;
    check_outputs();
    #(WINDOW);
    for (int i = 0; i < 13; i++) begin
      if (!unknown_seen[i]) begin
        $display("%s known from the release of the resets", names[i]);
      end
    end
    if (failures > 0) begin
      $display("RESET X FAIL (%0d outputs unknown)", failures);
      $error("four-state reset check failed");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
