module switch_tb;

  timeunit 1ns;
  timeprecision 100fs;

  import switch_pkg::*;

  localparam realtime PLL_A_PERIOD = 0.947;
  localparam realtime PLL_B_PERIOD = 1.347;
  localparam realtime SWITCH_LIMIT = 16 * PLL_B_PERIOD;
  localparam realtime RST_MIN = 32 * PLL_B_PERIOD;
  localparam realtime RX_RST_MIN = 32.0;
  localparam realtime TS_RST_MIN = 64.0;
  localparam int SWITCHES = 20;

  // the root test mux output, an instance of the same name in the rtl and the netlist
`ifdef NETLIST
  wire root_clk = dut.\u_clock_reset.u_core_mux.u_ao .Y;
`else
  wire root_clk = dut.u_clock_reset.u_core_mux.u_ao.Y;
`endif

  // phases and beats are judged once the block is out of reset
  logic measuring = 1'b0;

  // run options
  int unsigned seed = 1;
  string bad = "none";

  // clocks
  logic pll_a = 1'b0;
  logic pll_b = 1'b0;
  logic rx_clk = 1'b0;
  logic ts_clk = 1'b0;
  realtime pll_a_start;
  realtime pll_b_start;
  realtime pll_a_high = PLL_A_PERIOD / 2;
  realtime pll_b_hold = 0.0;
  realtime last_a_rise = -1.0;
  realtime last_b_rise = -1.0;

  // resets and test inputs
  logic rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic ts_rst_n = 1'b0;
  wire [15:0] scan_out;

  // camera ports
  wire [191:0] cam_tdata;
  wire [7:0] cam_tvalid;
  wire [7:0] cam_tuser;
  wire [7:0] cam_tlast;
  wire [7:0] cam_tready;
  logic cameras_run = 1'b0;

  // isp port
  wire isp_clk;
  wire [35:0] isp_tdata;
  wire isp_tvalid;
  wire isp_tready;
  wire isp_tlast;
  wire isp_tuser;
  wire [2:0] isp_tdest;
  logic isp_extra_edge = 1'b0;
  wire isp_model_clk = isp_clk | isp_extra_edge;
  int beats;

  // axi port
  logic [12:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  logic [12:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire axi_irq;
  wire axi_clk_out;

  // time base
  logic [63:0] ts_time = '0;
  wire [7:0] fsync;

  capture_aligner dut (
    .pll_a(pll_a),
    .pll_b(pll_b),
    .scan_clk(1'b0),
    .rx_clk(rx_clk),
    .ts_clk(ts_clk),
    .rst_n(rst_n),
    .rx_rst_n(rx_rst_n),
    .ts_rst_n(ts_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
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

  // cameras and isp
  for (genvar c = 0; c < CAMERAS; c++) begin : g_camera
    camera_feed u_feed (
      .clk(rx_clk),
      .run(cameras_run),
      .camera(c),
      .tdata(cam_tdata[24 * c +: 24]),
      .tvalid(cam_tvalid[c]),
      .tuser(cam_tuser[c]),
      .tlast(cam_tlast[c]),
      .tready(cam_tready[c])
    );
  end

  isp_model u_isp (
    .clk(isp_model_clk),
    .enable(measuring),
    .tdata(isp_tdata),
    .tvalid(isp_tvalid),
    .tlast(isp_tlast),
    .tuser(isp_tuser),
    .tdest(isp_tdest),
    .tready(isp_tready),
    .beats(beats)
  );

  // phases at the root and at the forwarded clock
  real root_high;
  real root_low;
  real root_stop;
  real isp_stop;
  real isp_high;
  real isp_low;

  phase_monitor #(.NAME("core_clk at the root test mux")) u_root_phase (
    .clk(root_clk),
    .enable(measuring),
    .shortest_high(root_high),
    .shortest_low(root_low),
    .longest_low(root_stop)
  );

  phase_monitor #(.NAME("isp_clk")) u_isp_phase (
    .clk(isp_clk),
    .enable(measuring),
    .shortest_high(isp_high),
    .shortest_low(isp_low),
    .longest_low(isp_stop)
  );

  // pll clocks at asynchronous phases, each noting its rising edge before making it
  initial begin
    int start_a;
    int start_b;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bad=%s", bad));
    void'($urandom(seed));
    // Both periods are multiples of 1 ps, so edges of the two plls would meet every 1.276 us
    // if the phases differed by a whole number of ps. An odd step of 0.1 ps keeps them apart.
    start_a = $urandom % 9470;
    start_b = $urandom % 13470;
    if ((start_b - start_a) % 10 == 0) begin
      start_b++;
    end
    pll_a_start = 0.0001 * start_a;
    pll_b_start = 0.0001 * start_b;
    // a bad input: a pll_a duty cycle of 49.6%
    if (bad == "duty") begin
      pll_a_high = 0.470;
    end
  end

  initial begin
    #0;
    #(pll_a_start);
    forever begin
      last_a_rise = $realtime;
      pll_a = 1'b1;
      #(pll_a_high);
      pll_a = 1'b0;
      #(PLL_A_PERIOD - pll_a_high);
    end
  end

  initial begin
    #0;
    #(pll_b_start);
    forever begin
      if ($realtime < pll_b_hold) begin
        #(pll_b_hold - $realtime);
      end
      last_b_rise = $realtime;
      pll_b = 1'b1;
      #(PLL_B_PERIOD / 2);
      pll_b = 1'b0;
      #(PLL_B_PERIOD / 2);
    end
  end

  initial begin
    #1.3;
    forever begin
      rx_clk = 1'b1;
      #2.0;
      rx_clk = 1'b0;
      #2.0;
    end
  end

  initial begin
    #2.9;
    forever begin
      ts_clk = 1'b1;
      #4.0;
      ts_clk = 1'b0;
      ts_time = ts_time + 64'd8;
      #4.0;
    end
  end

  // source of each core_clk rising edge, and the time each switch takes
  int source = 0;
  int target = 0;
  bit pending = 0;
  realtime switch_start;
  realtime switch_time;
  realtime longest_switch = 0.0;
  int switches_done = 0;
  event switch_complete;
  event switch_request;

  always @(posedge root_clk) begin
    if (measuring) begin
      bit from_a;
      bit from_b;
      from_a = last_a_rise == $realtime;
      from_b = last_b_rise == $realtime;
      if (!from_a && !from_b) begin
        fail("phase", "core_clk rising edge from neither pll");
      end else if (pending && (target ? from_b && !from_a : from_a && !from_b)) begin
        switch_time = $realtime - switch_start;
        if (switch_time > longest_switch) begin
          longest_switch = switch_time;
        end
        if (switch_time > SWITCH_LIMIT) begin
          fail("switch", $sformatf("switch %0d to %s took %0.3f ns (%0.1f pll_b cycles)", switches_done + 1,
                                   target ? "B" : "A", switch_time, switch_time / PLL_B_PERIOD));
        end
        source = target;
        pending = 0;
        switches_done++;
        -> switch_complete;
      end else if (source ? !from_b : !from_a) begin
        fail("switch", $sformatf("core_clk edge from pll_%s while it should run from pll_%s",
                                 from_a ? "a" : "b", source ? "b" : "a"));
      end
    end
  end

  // The axi master drives at the falling edge of axi_clk_out. Ready and valid outputs change
  // only after a rising edge, so their values at the falling edge decide the next rising edge.
  task automatic axi_write(input bit [12:0] address, input bit [31:0] data, output realtime accepted);
    bit address_done;
    bit data_done;
    @(negedge axi_clk_out);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    address_done = 0;
    data_done = 0;
    while (!(address_done && data_done)) begin
      bit take_address;
      bit take_data;
      take_address = axi_awvalid && axi_awready === 1'b1;
      take_data = axi_wvalid && axi_wready === 1'b1;
      @(posedge axi_clk_out);
      address_done |= take_address;
      data_done |= take_data;
      accepted = $realtime;
      // the switch starts at the edge at which the slave has both address and data
      if (address == REG_CTRL && address_done && data_done && data[1] != source) begin
        switch_start = $realtime;
        pending = 1;
        -> switch_request;
      end
      @(negedge axi_clk_out);
      if (take_address) begin
        axi_awvalid = 1'b0;
      end
      if (take_data) begin
        axi_wvalid = 1'b0;
      end
    end
    while (axi_bvalid !== 1'b1) begin
      @(negedge axi_clk_out);
    end
    @(negedge axi_clk_out);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input bit [12:0] address, output bit [31:0] data);
    @(negedge axi_clk_out);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    while (axi_arready !== 1'b1) begin
      @(negedge axi_clk_out);
    end
    @(negedge axi_clk_out);
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1) begin
      @(negedge axi_clk_out);
    end
    data = axi_rdata;
    @(negedge axi_clk_out);
    axi_rready = 1'b0;
  endtask

  // a bad input: a pulse on the isp's clock while core_clk is stopped in a switch, found as a
  // low phase longer than either pll's
  realtime root_rise;

  always @(posedge root_clk) begin
    root_rise = $realtime;
  end

  task automatic extra_isp_edge();
    realtime fall;
    forever begin
      @(negedge root_clk);
      fall = $realtime;
      #0.8;
      if (pending && root_clk === 1'b0 && root_rise < fall) begin
        $display("extra isp_clk pulse at %0.4f ns, isp_tvalid %b", $realtime, isp_tvalid);
        isp_extra_edge = 1'b1;
        #0.4;
        isp_extra_edge = 1'b0;
        break;
      end
    end
  endtask

  initial begin
    bit [31:0] ctrl;
    bit [31:0] status;
    realtime accepted;
    realtime settle_start;
    bit write_done;

    #0;
    #(pll_a_start > pll_b_start ? pll_a_start : pll_b_start);
    fork
      #(RST_MIN) rst_n = 1'b1;
      #(RX_RST_MIN) rx_rst_n = 1'b1;
      #(TS_RST_MIN) ts_rst_n = 1'b1;
    join
    @(posedge root_clk);
    measuring = 1'b1;
    repeat (12) @(posedge axi_clk_out);

    axi_write(REG_FRAME_HEIGHT, FRAME_LINES, accepted);
    ctrl = 32'h0000_FF01;
    axi_write(REG_CTRL, ctrl, accepted);
    cameras_run = 1'b1;
    wait (isp_tvalid === 1'b1);
    $display("egress running at %0.1f ns, pll_a from %0.4f ns, pll_b from %0.4f ns", $realtime, pll_a_start,
             pll_b_start);

    for (int i = 0; i < SWITCHES; i++) begin
      #(150.0 + 0.1 * ($urandom % 2000));
      wait (isp_tvalid === 1'b1);
      ctrl[1] = ~ctrl[1];
      target = ctrl[1];
      write_done = 0;
      fork
        begin
          axi_write(REG_CTRL, ctrl, accepted);
          write_done = 1;
        end
      join_none
      @(switch_request);
      if (isp_tvalid !== 1'b1) begin
        fail("beat", $sformatf("switch %0d started without egress traffic", i + 1));
      end

      fork : bad_input
        if (bad == "late_pll" && i == 4) begin
          pll_b_hold = $realtime + 30.0;
        end
        if (bad == "isp_edge" && i == 2) begin
          extra_isp_edge();
        end
      join_none

      fork : wait_switch
        @(switch_complete);
        #200 fail("switch", $sformatf("switch %0d to %s did not complete within 200 ns", i + 1, ctrl[1] ? "B" : "A"));
      join_any
      disable wait_switch;
      disable bad_input;
      wait (write_done);
      $display("switch %0d to %s: %0.3f ns (%0.1f pll_b cycles), %0d beats so far", i + 1, ctrl[1] ? "B" : "A",
               switch_time, switch_time / PLL_B_PERIOD, beats);

      settle_start = $realtime;
      do begin
        axi_read(REG_STATUS, status);
      end while (status[1] && $realtime - settle_start < 200.0);
      if (status[1] || status[0] != ctrl[1]) begin
        fail("switch", $sformatf("STATUS reads %h after switch %0d to %s", status, i + 1, ctrl[1] ? "B" : "A"));
      end
    end

    // let the rows in flight after the last switch arrive
    #1500;
    report_and_finish();
  end

  initial begin
    #60000;
    fail("switch", "watchdog: the run did not end within 60 us");
    report_and_finish();
  end

  function automatic void report_and_finish();
    if (switches_done < SWITCHES) begin
      fail("switch", $sformatf("only %0d of %0d switches completed", switches_done, SWITCHES));
    end
    if (beats < 5000) begin
      fail("beat", $sformatf("only %0d beats reached the isp", beats));
    end
    $display("FIGURE shortest_high_ps %0.1f", 1000.0 * root_high);
    $display("FIGURE shortest_low_ps %0.1f", 1000.0 * root_low);
    $display("FIGURE isp_clk_shortest_high_ps %0.1f", 1000.0 * isp_high);
    $display("FIGURE isp_clk_shortest_low_ps %0.1f", 1000.0 * isp_low);
    $display("FIGURE longest_stop_ns %0.3f", root_stop);
    $display("FIGURE longest_switch_ns %0.3f", longest_switch);
    $display("FIGURE longest_switch_pll_b_cycles %0.2f", longest_switch / PLL_B_PERIOD);
    $display("FIGURE switches %0d", switches_done);
    $display("FIGURE beats_checked %0d", beats);
    if (failures > 0) begin
      $display("SWITCH FAIL (%0d failures)", failures);
      $error("switching check failed");
    end else begin
      $display("SWITCH PASS");
    end
    $finish;
  endfunction

endmodule
