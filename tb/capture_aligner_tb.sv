module capture_aligner_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ca_model_pkg::*;
  import ca_tb_pkg::*;

  // register map
  localparam bit [12:0] REG_ID = 13'h000;
  localparam bit [12:0] REG_CTRL = 13'h004;
  localparam bit [12:0] REG_STATUS = 13'h008;
  localparam bit [12:0] REG_FRAME_HEIGHT = 13'h00C;
  localparam bit [12:0] REG_LINE_DELAY = 13'h010;
  localparam bit [12:0] REG_ROW_TIMEOUT = 13'h014;
  localparam bit [12:0] REG_IRQ_STATUS = 13'h018;
  localparam bit [12:0] REG_IRQ_ENABLE = 13'h01C;
  localparam bit [12:0] REG_STORE_STATUS = 13'h020;
  localparam bit [12:0] REG_PERIOD_NS = 13'h040;
  localparam bit [12:0] REG_PERIOD_FRAC = 13'h044;
  localparam bit [12:0] REG_KP = 13'h048;
  localparam bit [12:0] REG_KI = 13'h04C;
  localparam bit [12:0] REG_TRIM_LIMIT = 13'h050;
  localparam bit [12:0] REG_FSYNC_WIDTH = 13'h054;
  localparam bit [12:0] REG_START_LO = 13'h058;
  localparam bit [12:0] REG_START_HI = 13'h05C;
  localparam bit [12:0] REG_SERVO_CTRL = 13'h060;
  localparam bit [12:0] REG_STORE = 13'h1000;

  localparam bit [31:0] ID_VALUE = 32'h43434131;

  function automatic bit [12:0] ts_lo_reg(int c);
    return 13'h100 + 13'(32 * c);
  endfunction

  function automatic bit [12:0] ts_hi_reg(int c);
    return 13'h104 + 13'(32 * c);
  endfunction

  function automatic bit [12:0] len_err_reg(int c);
    return 13'h108 + 13'(32 * c);
  endfunction

  function automatic bit [12:0] par_err_reg(int c);
    return 13'h10C + 13'(32 * c);
  endfunction

  function automatic bit [12:0] frame_cnt_reg(int c);
    return 13'h110 + 13'(32 * c);
  endfunction

  function automatic bit [12:0] offset_reg(int c);
    return 13'h114 + 13'(32 * c);
  endfunction

  function automatic bit [12:0] trim_reg(int c);
    return 13'h118 + 13'(32 * c);
  endfunction

  function automatic bit [12:0] servo_err_reg(int c);
    return 13'h11C + 13'(32 * c);
  endfunction

  function automatic bit [12:0] height_err_reg(int c);
    return 13'h200 + 13'(16 * c);
  endfunction

  function automatic bit [12:0] timeout_cnt_reg(int c);
    return 13'h204 + 13'(16 * c);
  endfunction

  localparam realtime RST_MIN = 43.104;
  localparam realtime RX_RST_MIN = 32.0;
  localparam realtime TS_RST_MIN = 64.0;
  localparam int LINE_CYCLES = 11000;

  // run selection
  string test_name = "workload_a";
  int unsigned seed = 1;
  realtime pll_a_period = 0.947;
  realtime run_limit = 2000000.0;

  // clocks
  logic pll_a = 1'b0;
  logic pll_b = 1'b0;
  logic scan_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic ts_clk = 1'b0;
  realtime pll_a_phase = 0.1;
  realtime pll_b_phase = 0.3;
  realtime rx_phase = 0.7;
  realtime ts_phase = 1.9;

  // resets and test inputs
  logic rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic ts_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // camera ports
  wire [191:0] cam_tdata;
  wire [7:0] cam_tvalid;
  wire [7:0] cam_tuser;
  wire [7:0] cam_tlast;
  wire [7:0] cam_tready;

  // isp port
  wire isp_clk;
  wire [35:0] isp_tdata;
  wire isp_tvalid;
  wire isp_tready;
  wire isp_tlast;
  wire isp_tuser;
  wire [2:0] isp_tdest;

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

  // clock generators, with phases drawn from the seed
  initial begin
    realtime high;
    #0.1;
    high = $floor(pll_a_period * 500.0) / 1000.0;
    #(pll_a_phase);
    forever begin
      pll_a = 1'b1;
      #(high);
      pll_a = 1'b0;
      #(pll_a_period - high);
    end
  end

  initial begin
    #0.1;
    #(pll_b_phase);
    forever begin
      pll_b = 1'b1;
      #0.673;
      pll_b = 1'b0;
      #0.674;
    end
  end

  initial begin
    #0.1;
    #(rx_phase);
    forever begin
      rx_clk = 1'b1;
      #2.0;
      rx_clk = 1'b0;
      #2.0;
    end
  end

  initial begin
    #0.1;
    #(ts_phase);
    forever begin
      ts_clk = 1'b1;
      #4.0;
      ts_clk = 1'b0;
      #4.0;
    end
  end


  // core clock phases and restarts
  realtime isp_last_edge = 0;
  realtime min_phase = 0.4725;
  bit clock_check = 0;
  bit record_edges = 0;
  realtime edge_times [$];
  bit waiting_restart = 0;
  int axi_rises_since_restart = 0;

  // axi_clk_out only changes at a rising core edge, so its level at a falling edge is the one a stop holds
  bit axi_at_isp_fall = 0;
  always @(isp_clk) begin
    realtime now;
    now = $realtime;
    if (isp_last_edge > 0 && now - isp_last_edge < min_phase && clock_check)
      fail($sformatf("core clock phase of %0.3f ns at the isp_clk port", now - isp_last_edge));
    if (isp_clk === 1'b1 && clock_check && isp_last_edge > 0 && now - isp_last_edge > 3.0 && axi_at_isp_fall !== 1'b0)
      fail($sformatf("core clock stopped for %0.3f ns with axi_clk_out high", now - isp_last_edge));
    isp_last_edge = now;
    if (isp_clk === 1'b1) begin
      if (record_edges) edge_times.push_back(now);
      if (waiting_restart) waiting_restart = 0;
    end else begin
      axi_at_isp_fall = axi_clk_out;
    end
  end

  // axi_clk_out phases are whole core_clk periods; rising edges are counted from the first after a core reset
  realtime axi_last_edge = 0;
  bit axi_restart_pending = 0;
  always @(axi_clk_out) begin
    if (axi_last_edge > 0 && $realtime - axi_last_edge < 0.94 && clock_check)
      fail($sformatf("axi_clk_out phase of %0.3f ns", $realtime - axi_last_edge));
    axi_last_edge = $realtime;
    if (axi_clk_out === 1'b1) begin
      if (axi_restart_pending) begin
        axi_restart_pending = 0;
        axi_rises_since_restart = 1;
      end else begin
        axi_rises_since_restart++;
      end
    end
  end

  // time base and trigger checks
  bit [63:0] ts_step = 0;
  longint fsync_due [NUM_CAMERAS][$];
  int fsync_width_due [NUM_CAMERAS][$];
  bit [7:0] fsync_last = '0;
  int fsync_high [NUM_CAMERAS];
  int fsync_width_now [NUM_CAMERAS];
  bit [7:0] fsync_cut = '0;
  int fsync_latency = -1;
  int fsync_pulses [NUM_CAMERAS];
  bit [7:0] closed_loop = '0;
  realtime exposure [NUM_CAMERAS];
  longint stamp_bias [NUM_CAMERAS];
  int closed_lines = 1;
  realtime closed_line_time = 0;
  int closed_embedded_beats = EMBEDDED_BEATS;
  bit fsync_check = 1;

  function automatic void on_fsync_rise(int c);
    frame_spec spec;
    fsync_pulses[c]++;
    if (!closed_loop[c]) return;
    spec = new(c, $realtime + exposure[c], closed_line_time, closed_lines, ts_now + 64'(stamp_bias[c]));
    spec.embedded_beats = closed_embedded_beats;
    frame_queue[c].push_back(spec);
  endfunction

  always @(negedge ts_clk) if (servo != null) time_base_step();

  // the model times a held frame in core_clk cycles
  always @(core_period) egress.core_period = core_period;

  function automatic void time_base_step();
    longint observed = ts_cycle + 1;

    // pulses seen now left the block at the last rising edge
    for (int c = 0; c < NUM_CAMERAS; c++) begin
      bit level = fsync[c];
      if (fsync[c] !== 1'b0 && fsync[c] !== 1'b1) begin
        if (ts_rst_n && fsync_check) fail($sformatf("fsync[%0d] is unknown", c));
        level = 0;
      end
      if (level && !fsync_last[c]) begin
        if (fsync_due[c].size() == 0) begin
          if (fsync_check) fail($sformatf("fsync[%0d] pulse with no trigger due (ts time %0d)", c, ts_now));
          fsync_width_now[c] = 0;
        end else begin
          longint latency = observed - fsync_due[c].pop_front();
          fsync_width_now[c] = fsync_width_due[c].pop_front();
          if (fsync_latency < 0) begin
            fsync_latency = int'(latency);
            if (latency < 1 || latency > 3) fail($sformatf("fsync[%0d] rose %0d ts_clk cycles after its trigger time", c, latency));
          end else if (latency != fsync_latency) begin
            fail($sformatf("fsync[%0d] rose %0d ts_clk cycles after its trigger time, earlier pulses took %0d", c, latency, fsync_latency));
          end
        end
        fsync_high[c] = 1;
        fsync_cut[c] = 0;
        on_fsync_rise(c);
      end else if (level) begin
        fsync_high[c]++;
      end else if (fsync_last[c]) begin
        if (fsync_check && !fsync_cut[c] && fsync_width_now[c] != 0 && fsync_high[c] != fsync_width_now[c])
          fail($sformatf("fsync[%0d] pulse %0d ts_clk cycles wide, expected %0d", c, fsync_high[c], fsync_width_now[c]));
      end
      fsync_last[c] = level;
      if (fsync_due[c].size() > 0 && fsync_check) begin
        longint waited = observed - fsync_due[c][0];
        if (waited > ((fsync_latency < 0) ? 3 : fsync_latency)) begin
          fail($sformatf("fsync[%0d] missing: trigger due %0d ts_clk cycles ago", c, waited));
          void'(fsync_due[c].pop_front());
          void'(fsync_width_due[c].pop_front());
        end
      end
    end

    // next time value
    ts_cycle++;
    ts_now = ts_now + 64'd8 + ts_step;
    ts_step = 0;
    ts_time = ts_now;

    // triggers that fall due on this value
    if (servo.armed && ts_rst_n) servo.advance(ts_now);
    if (servo.armed && ts_rst_n) begin
      for (int c = 0; c < NUM_CAMERAS && servo.armed; c++) begin
        if (ts_now >= servo.next_trigger(c)) begin
          bit [63:0] due = servo.next_trigger(c);
          if (servo.fire(c, ts_now)) begin
            fsync_due[c].push_back(ts_cycle);
            fsync_width_due[c].push_back(servo.width());
          end else begin
            note($sformatf("servo lost at camera %0d: ts time %0d, trigger %0d", c, ts_now, due));
          end
        end
      end
    end

    // camera timestamps reach the servo
    while (stamps.size() > 0 && !hold_stamps) begin
      stamp_t stamp = stamps.pop_front();
      if (servo.armed && ts_rst_n) begin
        if (servo.schedule_at(stamp.seen_at) != servo.schedule_at(stamp.seen_at + 64'd2000))
          fail($sformatf("bench: camera %0d timestamp arrives within 2 us of a schedule instant", stamp.camera));
        if (servo.next_trigger(stamp.camera) <= stamp.seen_at + 64'd2000)
          fail($sformatf("bench: camera %0d timestamp arrives within 2 us of its trigger", stamp.camera));
        servo.update(stamp.camera, stamp.value, stamp.seen_at);
      end
    end
  endfunction

  function automatic void clear_fsync_expectations();
    for (int c = 0; c < NUM_CAMERAS; c++) begin
      fsync_due[c].delete();
      fsync_width_due[c].delete();
      fsync_cut[c] = 1;
    end
  endfunction

  // axi4-lite master on axi_clk_out, one process for every transfer, driving at the falling edge
  typedef struct {
    bit write;
    bit [12:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int edge_index;
  } axi_request_t;

  axi_request_t axi_requests [$];
  event axi_done_event;
  int axi_issued = 0;
  int axi_completed = 0;
  bit [31:0] axi_results [int];
  bit axi_hold = 0;
  bit axi_random = 0;
  realtime write_accept_time = 0;
  int write_accept_rises = 0;
  int write_present_rises = 0;
  int write_latency = 0;
  int read_cycles = 0;


  task automatic axi_do_write(input bit [12:0] address, input bit [31:0] data, input bit [3:0] strobe);
    int order;
    int aw_wait;
    int w_wait;
    int cycles;
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit [1:0] response;
    order = axi_random ? random_range(0, 2) : 0;
    aw_wait = (order == 2) ? random_range(1, 3) : 0;
    w_wait = (order == 1) ? random_range(1, 3) : 0;
    aw_done = 0;
    w_done = 0;
    cycles = 0;
    write_present_rises = axi_rises_since_restart;
    forever begin
      if (!aw_done) begin
        if (aw_wait == 0) begin
          axi_awaddr = address;
          axi_awvalid = 1'b1;
        end else begin
          aw_wait--;
        end
      end
      if (!w_done) begin
        if (w_wait == 0) begin
          axi_wdata = data;
          axi_wstrb = strobe;
          axi_wvalid = 1'b1;
        end else begin
          w_wait--;
        end
      end
      #0.01;
      aw_fire = axi_awvalid && axi_awready === 1'b1;
      w_fire = axi_wvalid && axi_wready === 1'b1;
      @(negedge axi_clk_out);
      // address and data are scrambled once taken, so the block must have latched them
      if (aw_fire) begin
        aw_done = 1;
        axi_awvalid = 1'b0;
        axi_awaddr = 13'(random32());
      end
      if (w_fire) begin
        w_done = 1;
        axi_wvalid = 1'b0;
        axi_wdata = random32();
        axi_wstrb = 4'(random32());
      end
      if (aw_done && w_done) break;
      cycles++;
      if (cycles > 4000) begin
        fail($sformatf("AXI write to %03h not accepted", address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
    end
    write_accept_time = $realtime;
    write_accept_rises = axi_rises_since_restart;
    write_latency = write_accept_rises - write_present_rises;
    if (axi_random) repeat (random_range(0, 2)) @(negedge axi_clk_out);
    axi_bready = 1'b1;
    cycles = 0;
    forever begin
      #0.01;
      b_fire = axi_bvalid === 1'b1;
      response = axi_bresp;
      @(negedge axi_clk_out);
      if (b_fire) break;
      cycles++;
      if (cycles > 4000) begin
        fail($sformatf("AXI write to %03h has no response", address));
        break;
      end
    end
    axi_bready = 1'b0;
    if (response != 2'b00) fail($sformatf("AXI write to %03h answered %0d", address, response));
  endtask

  task automatic axi_do_read(input bit [12:0] address, output bit [31:0] data);
    int cycles;
    bit ar_fire;
    bit r_fire;
    bit [1:0] response;
    cycles = 0;
    data = '0;
    read_cycles = 0;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    forever begin
      #0.01;
      ar_fire = axi_arready === 1'b1;
      @(negedge axi_clk_out);
      read_cycles++;
      if (ar_fire) begin
        axi_araddr = 13'(random32());
        break;
      end
      cycles++;
      if (cycles > 4000) begin
        fail($sformatf("AXI read of %03h not accepted", address));
        axi_arvalid = 1'b0;
        return;
      end
    end
    axi_arvalid = 1'b0;
    if (axi_random) repeat (random_range(0, 2)) @(negedge axi_clk_out);
    axi_rready = 1'b1;
    cycles = 0;
    forever begin
      #0.01;
      r_fire = axi_rvalid === 1'b1;
      data = axi_rdata;
      response = axi_rresp;
      @(negedge axi_clk_out);
      read_cycles++;
      if (r_fire) break;
      cycles++;
      if (cycles > 4000) begin
        fail($sformatf("AXI read of %03h has no response", address));
        break;
      end
    end
    axi_rready = 1'b0;
    if (response != 2'b00) fail($sformatf("AXI read of %03h answered %0d", address, response));
  endtask

  initial begin
    axi_request_t request;
    bit [31:0] data;
    forever begin
      @(negedge axi_clk_out);
      if (axi_hold || axi_requests.size() == 0) continue;
      if (axi_rises_since_restart < axi_requests[0].edge_index - 1) continue;
      request = axi_requests.pop_front();
      data = '0;
      if (request.write) axi_do_write(request.address, request.data, request.strobe);
      else axi_do_read(request.address, data);
      axi_results[axi_completed + 1] = data;
      axi_completed++;
      -> axi_done_event;
    end
  end

  task automatic axi_transfer(input bit write, input bit [12:0] address, input bit [31:0] data, input bit [3:0] strobe,
                              output bit [31:0] result, input int edge_index = 0);
    int id;
    axi_requests.push_back('{write, address, data, strobe, edge_index});
    axi_issued++;
    id = axi_issued;
    while (axi_completed < id) @(axi_done_event);
    result = axi_results[id];
    axi_results.delete(id);
  endtask

  // holds the master idle, for resets that must not cut a transfer
  task automatic axi_lock();
    axi_hold = 1;
    while (axi_completed != axi_issued) @(axi_done_event);
  endtask

  task automatic axi_unlock();
    axi_hold = 0;
  endtask

  task automatic write_reg(input bit [12:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
    bit [31:0] no_data;
    axi_transfer(1, address, data, strobe, no_data);
  endtask

  // a write offered so that the block sees it first at the given rising edge of axi_clk_out after a restart
  task automatic write_reg_at_edge(input bit [12:0] address, input bit [31:0] data, input int edge_index);
    bit [31:0] no_data;
    axi_transfer(1, address, data, 4'hF, no_data, edge_index);
  endtask

  task automatic read_reg(input bit [12:0] address, output bit [31:0] data);
    axi_transfer(0, address, 32'h0, 4'h0, data);
  endtask

  task automatic expect_reg(input bit [12:0] address, input bit [31:0] expected, input string what, input bit [31:0] mask = 32'hFFFFFFFF);
    bit [31:0] data;
    read_reg(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s (%03h): read %08h, expected %08h", what, address, data & mask, expected & mask));
  endtask

  // register shadow of the settings this bench writes
  bit [31:0] ctrl_value = '0;
  bit [31:0] irq_enable_value = '0;
  bit [6:0] irq_model = '0;
  bit [6:0] irq_unknown = '0;

  task automatic set_ctrl(input bit run, input bit mode, input bit [7:0] enable);
    ctrl_value = {16'd0, enable, 6'd0, mode, run};
    write_reg(REG_CTRL, ctrl_value);
    egress.set_enable(enable);
  endtask

  task automatic set_frame_height(input int height);
    write_reg(REG_FRAME_HEIGHT, 32'(height));
    egress.set_frame_height(height & 16'h7FF);
  endtask

  task automatic set_line_delay(input bit [15:0] value);
    write_reg(REG_LINE_DELAY, {16'd0, value});
    egress.set_line_delay(value);
  endtask

  task automatic set_row_timeout(input int cycles);
    write_reg(REG_ROW_TIMEOUT, 32'(cycles));
    egress.row_timeout = cycles;
  endtask

  task automatic set_period(input bit [31:0] whole, input bit [31:0] fraction);
    write_reg(REG_PERIOD_NS, whole);
    write_reg(REG_PERIOD_FRAC, fraction);
    servo.period_ns = whole;
    servo.period_frac = fraction;
  endtask

  task automatic set_gains(input bit [15:0] kp, input bit [15:0] ki, input bit [30:0] limit);
    write_reg(REG_KP, {16'd0, kp});
    write_reg(REG_KI, {16'd0, ki});
    write_reg(REG_TRIM_LIMIT, {1'b0, limit});
    servo.kp = kp;
    servo.ki = ki;
    servo.trim_limit = limit;
  endtask

  task automatic set_fsync_width(input bit [15:0] width);
    write_reg(REG_FSYNC_WIDTH, {16'd0, width});
    servo.fsync_width = width;
  endtask

  task automatic set_offset(input int c, input int value);
    write_reg(offset_reg(c), value);
    servo.offset[c] = value;
  endtask

  // the model arms only if the block should accept the start
  task automatic arm_servo(input bit [63:0] start);
    write_reg(REG_START_LO, start[31:0]);
    write_reg(REG_START_HI, start[63:32]);
    write_reg(REG_SERVO_CTRL, 32'd1);
    clear_fsync_expectations();
    void'(servo.arm(start, ts_now));
  endtask

  // a pulse due while the disarm travels to the time base side may or may not come, so pulses go unchecked meanwhile
  task automatic disarm_servo();
    fsync_check = 0;
    write_reg(REG_SERVO_CTRL, 32'd2);
    servo.disarm();
    #400;
    clear_fsync_expectations();
    fsync_check = 1;
  endtask

  function automatic void sync_irq();
    irq_model |= egress.collect_irq() | servo.collect_irq();
  endfunction

  task automatic check_irq(input string what);
    bit [31:0] data;
    sync_irq();
    read_reg(REG_IRQ_STATUS, data);
    if ((data[6:0] & ~irq_unknown) != (irq_model & ~irq_unknown) || data[31:7] != 0)
      fail($sformatf("%s: IRQ_STATUS %02h, expected %02h (bits %02h either way)", what, data, irq_model, irq_unknown));
    irq_model = data[6:0];
    irq_unknown = '0;
  endtask

  task automatic clear_irq(input bit [6:0] bits);
    write_reg(REG_IRQ_STATUS, {25'd0, bits});
    sync_irq();
    irq_model &= ~bits;
    irq_unknown &= ~bits;
  endtask

  task automatic check_irq_line(input string what);
    bit [31:0] status;
    read_reg(REG_IRQ_STATUS, status);
    repeat (4) @(negedge axi_clk_out);
    if (axi_irq !== |(status[6:0] & irq_enable_value[6:0]))
      fail($sformatf("%s: axi_irq %b with IRQ_STATUS %02h and IRQ_ENABLE %02h", what, axi_irq, status, irq_enable_value));
  endtask

  // counters, timestamps and servo status against the models
  task automatic check_counters(input string what);
    for (int c = 0; c < NUM_CAMERAS; c++) begin
      parser_model parser = egress.parsers[c];
      expect_reg(len_err_reg(c), {16'd0, parser.len_errors}, $sformatf("%s: LEN_ERR[%0d]", what, c));
      expect_reg(height_err_reg(c), {16'd0, parser.height_errors}, $sformatf("%s: HEIGHT_ERR[%0d]", what, c));
      expect_reg(frame_cnt_reg(c), {16'd0, parser.frame_count}, $sformatf("%s: FRAME_CNT[%0d]", what, c));
      expect_reg(par_err_reg(c), {16'd0, egress.parity_errors[c]}, $sformatf("%s: PAR_ERR[%0d]", what, c));
      expect_reg(timeout_cnt_reg(c), {16'd0, egress.timeouts[c]}, $sformatf("%s: TIMEOUT_CNT[%0d]", what, c));
    end
  endtask

  task automatic clear_counters();
    for (int c = 0; c < NUM_CAMERAS; c++) begin
      write_reg(len_err_reg(c), 32'hFFFF);
      write_reg(height_err_reg(c), 32'h1);
      write_reg(frame_cnt_reg(c), 32'h0);
      write_reg(par_err_reg(c), 32'h0);
      write_reg(timeout_cnt_reg(c), 32'h0);
      egress.parsers[c].len_errors = '0;
      egress.parsers[c].height_errors = '0;
      egress.parsers[c].frame_count = '0;
      egress.parity_errors[c] = '0;
      egress.timeouts[c] = '0;
    end
  endtask

  task automatic check_timestamps(input string what);
    bit [31:0] low;
    bit [31:0] high;
    for (int c = 0; c < NUM_CAMERAS; c++) begin
      bit [63:0] expected = egress.parsers[c].last_timestamp;
      read_reg(ts_lo_reg(c), low);
      read_reg(ts_hi_reg(c), high);
      if ({high, low} != expected)
        fail($sformatf("%s: TS[%0d] reads %016h, expected %016h", what, c, {high, low}, expected));
    end
  endtask

  // the register copies are checked where the specification fixes them, after an update or a time base reset
  task automatic check_servo_status(input string what);
    if (verbose)
      for (int c = 0; c < NUM_CAMERAS; c++)
        note($sformatf("%s: camera %0d error %0d integral %0d trim %0d, next trigger %0d", what, c, servo.error[c], servo.integral[c], servo.trim[c], servo.next_trigger(c)));
    for (int c = 0; c < NUM_CAMERAS; c++) begin
      if (!servo.status_known[c]) continue;
      expect_reg(trim_reg(c), 32'(servo.trim[c]), $sformatf("%s: TRIM[%0d]", what, c));
      expect_reg(servo_err_reg(c), 32'(servo.error[c]), $sformatf("%s: SERVO_ERR[%0d]", what, c));
    end
    expect_reg(REG_STATUS, {28'd0, servo.armed, 3'd0}, $sformatf("%s: STATUS.armed", what), 32'h8);
  endtask

  task automatic check_store(input int c, input string what);
    parser_model parser = egress.parsers[c];
    bit [31:0] status;
    bit [31:0] low;
    bit [31:0] high;
    bit bank;
    int register_cycles;
    int slowest = 0;
    read_reg(REG_STORE_STATUS, status);
    register_cycles = read_cycles;
    bank = status[c];
    if (bank != parser.store_bank)
      fail($sformatf("%s: STORE_STATUS bank of camera %0d is %0d, expected %0d", what, c, bank, parser.store_bank));
    for (int k = 0; k < EMBEDDED_WORDS; k++) begin
      bit [12:0] address = REG_STORE | {1'b0, bank, 8'(32 * c + k), 3'b000};
      read_reg(address, low);
      if (read_cycles > slowest) slowest = read_cycles;
      read_reg(address | 13'h4, high);
      if (read_cycles > slowest) slowest = read_cycles;
      if (parser.store_known[bank][k] && {high, low} != parser.store[bank][k])
        fail($sformatf("%s: store bank %0d camera %0d word %0d reads %016h, expected %016h", what, bank, c, k, {high, low}, parser.store[bank][k]));
    end
    // 9 core_clk cycles of wait are at most 5 axi_clk cycles
    if (slowest > register_cycles + 5 && !axi_random)
      fail($sformatf("%s: a store read took %0d axi_clk_out cycles, a register read %0d", what, slowest, register_cycles));
  endtask

  // every camera's last complete embedded line, for reads while other cameras stream
  task automatic check_store_banks(input string what);
    bit [31:0] status;
    bit [7:0] expected;
    for (int c = 0; c < NUM_CAMERAS; c++) expected[c] = egress.parsers[c].store_bank;
    read_reg(REG_STORE_STATUS, status);
    if (status != {24'd0, expected})
      fail($sformatf("%s: STORE_STATUS %08h, expected %02h", what, status, expected));
  endtask

  // reads of the bank that no camera writes in this frame, the one STORE_STATUS named at its start, for as
  // long as the argument says, against the embedded lines of the frames before
  task automatic check_store_under_load(input string what, input realtime length);
    realtime stop_at = $realtime + length;
    bit [31:0] status;
    bit [31:0] data;
    int register_cycles;
    int reads = 0;
    read_reg(REG_STORE_STATUS, status);
    register_cycles = read_cycles;
    while ($realtime < stop_at) begin
      int c = reads % NUM_CAMERAS;
      int k = (reads / NUM_CAMERAS) % EMBEDDED_WORDS;
      bit bank = !egress.parsers[c].line_bank;
      bit [63:0] expected = egress.parsers[c].store[bank][k];
      bit high = reads[8];
      read_reg(REG_STORE | {1'b0, bank, 8'(32 * c + k), high, 2'b00}, data);
      if (egress.parsers[c].store_known[bank][k] && data != (high ? expected[63:32] : expected[31:0]))
        fail($sformatf("%s: store bank %0d camera %0d word %0d half %0d reads %08h, expected %08h", what, bank, c, k, high, data,
                       high ? expected[63:32] : expected[31:0]));
      if (read_cycles > register_cycles + 5 && !axi_random)
        fail($sformatf("%s: a store read took %0d axi_clk_out cycles, a register read %0d", what, read_cycles, register_cycles));
      reads++;
    end
    note($sformatf("%s: %0d store reads while the cameras wrote the other bank", what, reads));
  endtask

  // every register at its reset value
  task automatic check_reset_values(input string what, input bit after_ts_reset = 0, input bit servo_reset = 1);
    bit [31:0] data;
    expect_reg(REG_ID, ID_VALUE, {what, ": ID"});
    expect_reg(REG_CTRL, 32'h0, {what, ": CTRL"});
    expect_reg(REG_STATUS, 32'h0, {what, ": STATUS"}, 32'hFFFFFFF5);
    expect_reg(REG_FRAME_HEIGHT, 32'd1536, {what, ": FRAME_HEIGHT"});
    expect_reg(REG_LINE_DELAY, 32'h0, {what, ": LINE_DELAY"});
    expect_reg(REG_ROW_TIMEOUT, 32'd22000, {what, ": ROW_TIMEOUT"});
    read_reg(REG_IRQ_STATUS, data);
    if (data[31:0] & ~(after_ts_reset ? 32'h20 : 32'h0))
      fail($sformatf("%s: IRQ_STATUS %08h after reset", what, data));
    expect_reg(REG_IRQ_ENABLE, 32'h0, {what, ": IRQ_ENABLE"});
    expect_reg(REG_STORE_STATUS, 32'h0, {what, ": STORE_STATUS"});
    expect_reg(REG_PERIOD_NS, 32'd16666666, {what, ": PERIOD_NS"});
    expect_reg(REG_PERIOD_FRAC, 32'hAAAAAAAB, {what, ": PERIOD_FRAC"});
    expect_reg(REG_KP, 32'h4000, {what, ": KP"});
    expect_reg(REG_KI, 32'h0800, {what, ": KI"});
    expect_reg(REG_TRIM_LIMIT, 32'd100000, {what, ": TRIM_LIMIT"});
    expect_reg(REG_FSYNC_WIDTH, 32'd100, {what, ": FSYNC_WIDTH"});
    expect_reg(REG_START_LO, 32'h0, {what, ": START_LO"});
    expect_reg(REG_START_HI, 32'h0, {what, ": START_HI"});
    expect_reg(REG_SERVO_CTRL, 32'h0, {what, ": SERVO_CTRL"});
    for (int c = 0; c < NUM_CAMERAS; c++) begin
      expect_reg(ts_lo_reg(c), 32'h0, $sformatf("%s: TS_LO[%0d]", what, c));
      expect_reg(ts_hi_reg(c), 32'h0, $sformatf("%s: TS_HI[%0d]", what, c));
      expect_reg(len_err_reg(c), 32'h0, $sformatf("%s: LEN_ERR[%0d]", what, c));
      expect_reg(par_err_reg(c), 32'h0, $sformatf("%s: PAR_ERR[%0d]", what, c));
      expect_reg(frame_cnt_reg(c), 32'h0, $sformatf("%s: FRAME_CNT[%0d]", what, c));
      expect_reg(offset_reg(c), 32'h0, $sformatf("%s: SCHED_OFFSET[%0d]", what, c));
      if (servo_reset) begin
        expect_reg(trim_reg(c), 32'h0, $sformatf("%s: TRIM[%0d]", what, c));
        expect_reg(servo_err_reg(c), 32'h0, $sformatf("%s: SERVO_ERR[%0d]", what, c));
      end
      expect_reg(height_err_reg(c), 32'h0, $sformatf("%s: HEIGHT_ERR[%0d]", what, c));
      expect_reg(timeout_cnt_reg(c), 32'h0, $sformatf("%s: TIMEOUT_CNT[%0d]", what, c));
    end
    expect_reg(13'h024, 32'h0, {what, ": unmapped 024"});
    expect_reg(13'h064, 32'h0, {what, ": unmapped 064"});
    expect_reg(13'h0FC, 32'h0, {what, ": unmapped 0FC"});
    expect_reg(13'h280, 32'h0, {what, ": unmapped 280"});
    expect_reg(13'h0FFC, 32'h0, {what, ": unmapped FFC"});
  endtask

  // resets
  task automatic align_to_rx();
    @(posedge rx_clk);
    #0.5;
  endtask

  // mirrors the effect of a core reset in the models
  function automatic void model_core_reset();
    egress.abort_frame();
    egress.core_reset();
    ctrl_value = '0;
    irq_enable_value = '0;
    irq_model = '0;
    irq_unknown = '0;
  endfunction

  task automatic wait_core_restart();
    realtime limit = $realtime + 2000;
    while (waiting_restart && $realtime < limit) #1;
    if (waiting_restart) fail("core clock did not restart after reset");
  endtask

  // the register file resends the reset values to the time base side after a core reset
  function automatic void model_settings_reset();
    servo.reset_settings();
  endfunction

  task automatic power_up();
    rst_n = 1'b0;
    rx_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    in_core_reset = 1;
    #200;
    align_to_rx();
    rst_n = 1'b1;
    rx_rst_n = 1'b1;
    ts_rst_n = 1'b1;
    waiting_restart = 1;
    wait_core_restart();
    repeat (16) @(posedge axi_clk_out);
    in_core_reset = 0;
    clock_check = 1;
    irq_unknown[IRQ_TS_LOST] = 1;
  endtask

  // frames
  function automatic realtime line_time();
    return LINE_CYCLES * core_period;
  endfunction

  function automatic frame_spec queue_frame(int c, realtime start, realtime line_gap, int lines, bit [63:0] stamp);
    frame_spec spec = new(c, start, line_gap, lines, stamp);
    frame_queue[c].push_back(spec);
    return spec;
  endfunction

  // the same frame sequence on every camera in mask, each camera shifted by skew[c]
  task automatic queue_frames(input bit [7:0] mask, input int count, input realtime first, input realtime period,
                              input realtime line_gap, input int lines, input realtime skew [NUM_CAMERAS]);
    for (int k = 0; k < count; k++)
      for (int c = 0; c < NUM_CAMERAS; c++)
        if (mask[c]) void'(queue_frame(c, first + k * period + skew[c], line_gap, lines, ts_now + 64'(k) * 64'(period) + 64'(random32())));
  endtask

  function automatic bit sources_idle();
    for (int c = 0; c < NUM_CAMERAS; c++)
      if (frame_queue[c].size() != 0 || source_busy[c]) return 0;
    return 1;
  endfunction

  function automatic int frames_out();
    return egress.output_frames + ((egress.in_frame && egress.frame_settled()) ? 1 : 0);
  endfunction

  task automatic wait_frames_out(input int count, input realtime limit, input string what);
    realtime give_up = $realtime + limit;
    if (verbose) note($sformatf("%s: waiting for %0d output frames, %0d so far", what, count, frames_out()));
    while (frames_out() < count && $realtime < give_up) #100;
    if (frames_out() < count)
      fail($sformatf("%s: %0d output frames after %0.0f ns, expected %0d", what, frames_out(), limit, count));
  endtask

  task automatic wait_sources_idle(input realtime limit, input string what);
    realtime give_up = $realtime + limit;
    if (verbose) note($sformatf("%s: waiting for the camera sources", what));
    while (!sources_idle() && $realtime < give_up) #100;
    if (!sources_idle()) fail($sformatf("%s: camera sources still busy after %0.0f ns", what, limit));
  endtask

  task automatic wait_ns(input realtime length);
    #(length);
  endtask

  task automatic wait_ts(input bit [63:0] when);
    while (ts_now < when) @(negedge ts_clk);
  endtask

  // checks that nothing is left over once traffic has stopped
  task automatic wait_egress_settled(input realtime limit);
    realtime give_up = $realtime + limit;
    while (egress.in_frame && !egress.frame_settled() && $realtime < give_up) #100;
  endtask

  task automatic check_drained(input string what);
    wait_egress_settled(60000);
    #2000;
    note($sformatf("%s: %0d output frames, %0d rows and %0d beats checked", what, egress.output_frames + (egress.in_frame ? 1 : 0), egress.rows_sent, isp_beats));
    for (int c = 0; c < NUM_CAMERAS; c++)
      if (egress.parsers[c].frames.size() != 0)
        fail($sformatf("%s: camera %0d frame %0d was never sent to the ISP", what, c, egress.parsers[c].frames[0].serial));
    if (egress.in_frame && !egress.frame_settled())
      fail($sformatf("%s: output frame stopped at row %0d round %0d", what, egress.row, egress.round_index));
  endtask

  task automatic report_figure();
    if (full_rows_measured == 0) fail("no full row was measured with TREADY high");
    else $display("FIGURE row_cycles %0d", max_row_cycles);
    note($sformatf("%0d full rows measured, slowest %0d cycles", full_rows_measured, max_row_cycles));
  endtask

  // watch on cam_tready while a camera is expected to flow freely
  bit [7:0] tready_watch = '0;
  bit [7:0] tready_fell = '0;
  always @(negedge rx_clk) begin
    for (int c = 0; c < NUM_CAMERAS; c++)
      if (tready_watch[c] && rst_n && rx_rst_n && cam_tready[c] !== 1'b1) tready_fell[c] = 1;
  end

  // checks and resets run in one server process, so each is compiled once
  typedef enum int {
    CMD_RESET_VALUES,
    CMD_COUNTERS,
    CMD_TIMESTAMPS,
    CMD_SERVO_STATUS,
    CMD_STORE,
    CMD_STORE_BANKS,
    CMD_STORE_LOAD,
    CMD_IRQ,
    CMD_IRQ_LINE,
    CMD_CLEAR_IRQ,
    CMD_CLEAR_COUNTERS,
    CMD_SWITCH_MODE,
    CMD_CORE_PERIOD,
    CMD_CORE_RESET,
    CMD_RX_RESET,
    CMD_TS_RESET,
    CMD_ALL_RESET,
    CMD_REGISTERS
  } command_e;

  typedef struct {
    command_e kind;
    string what;
    int argument;
  } command_t;

  command_t commands [$];
  event command_event;
  event command_done_event;
  event test_done_event;
  int commands_issued = 0;
  int commands_done = 0;
  bit test_finished = 0;

  task automatic bench_call(input command_e kind, input string what, input int argument = 0);
    commands.push_back('{kind, what, argument});
    commands_issued++;
    -> command_event;
    while (commands_done != commands_issued) @(command_done_event);
  endtask

  initial begin
    command_t command;
    forever begin
      while (commands_issued == commands_done) @(command_event);
      command = commands.pop_front();
      if (verbose) note($sformatf("command %s %s %0d", command.kind.name(), command.what, command.argument));
      case (command.kind)
        CMD_RESET_VALUES: check_reset_values(command.what, command.argument[0], !command.argument[1]);
        CMD_COUNTERS: check_counters(command.what);
        CMD_TIMESTAMPS: check_timestamps(command.what);
        CMD_SERVO_STATUS: check_servo_status(command.what);
        CMD_STORE: check_store(command.argument, command.what);
        CMD_STORE_BANKS: check_store_banks(command.what);
        CMD_STORE_LOAD: check_store_under_load(command.what, command.argument);
        CMD_IRQ: check_irq(command.what);
        CMD_IRQ_LINE: check_irq_line(command.what);
        CMD_CLEAR_IRQ: clear_irq(7'(command.argument));
        CMD_CLEAR_COUNTERS: clear_counters();
        CMD_SWITCH_MODE: switch_mode(command.argument[0], command.what);
        CMD_CORE_PERIOD: check_core_period(command.argument[0] ? 1.347 : pll_a_period, command.what);
        CMD_CORE_RESET: core_reset_pulse(command.what, command.argument[0]);
        CMD_RX_RESET: rx_reset_pulse(command.what);
        CMD_TS_RESET: ts_reset_pulse(command.what);
        CMD_ALL_RESET: all_reset_pulse(command.what);
        CMD_REGISTERS: test_registers();
        default: ;
      endcase
      commands_done++;
      -> command_done_event;
    end
  end

  `include "capture_aligner_tests.svh"
  `include "capture_aligner_mutant_tests.svh"

  // run control
  initial begin
    realtime value;
    int number;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", number)) seed = number;
    if ($value$plusargs("period_ns=%f", value)) pll_a_period = value;
    if ($test$plusargs("verbose")) verbose = 1;
    seed_random(seed);
    core_period = pll_a_period;
    pll_a_phase = 0.1 + (random32() % 900) / 1000.0;
    pll_b_phase = 0.1 + (random32() % 1300) / 1000.0;
    rx_phase = 0.1 + (random32() % 3900) / 1000.0;
    ts_phase = 0.1 + (random32() % 7900) / 1000.0;
    init_models();
    ts_now = 64'd1000000000 + 64'(random32() % 1000000);
    ts_time = ts_now;
    for (int c = 0; c < NUM_CAMERAS; c++) begin
      exposure[c] = 0;
      stamp_bias[c] = 0;
      fsync_high[c] = 0;
      fsync_width_now[c] = 0;
      fsync_pulses[c] = 0;
    end
    note($sformatf("test %s, seed %0d, pll_a period %0.3f ns", test_name, seed, pll_a_period));
    if (!known_test(test_name) && !directed_test(test_name)) fail($sformatf("unknown test %s", test_name));
    else begin
      while (!test_finished) @(test_done_event);

      // end of the power window, before the follow-ups
      if (test_name == "workload_a") $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
      run_follow_ups();
    end
    begin
      int pulses = 0;
      int updates = 0;
      for (int c = 0; c < NUM_CAMERAS; c++) begin
        pulses += fsync_pulses[c];
        updates += servo.updates[c];
      end
      note($sformatf("%0d isp beats, %0d output frames, %0d FSYNC pulses (latency %0d), %0d servo updates since the last arm, at most %0d beats after TREADY fell",
                     isp_beats, egress.output_frames + (egress.in_frame ? 1 : 0), pulses, fsync_latency, updates, max_skid_beats));
    end
    foreach (shared_edge_changes[name])
      note($sformatf("%s changed at %0d shared core_clk and axi_clk edges, the first at %0.3f ns", name, shared_edge_changes[name], shared_edge_first[name]));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #1;
    while ($realtime < run_limit) #1000;
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, run_limit));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
