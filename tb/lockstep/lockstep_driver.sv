module lockstep_driver (
  output logic         pll_a,
  output logic         pll_b,
  output logic         scan_clk,
  output logic         rx_clk,
  output logic         ts_clk,
  output logic         rst_n,
  output logic         rx_rst_n,
  output logic         ts_rst_n,
  output logic         test_mode,
  output logic         scan_en,
  output logic [15:0]  scan_in,

  output logic [12:0]  axi_awaddr,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [31:0]  axi_wdata,
  output logic [3:0]   axi_wstrb,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [12:0]  axi_araddr,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic         axi_clk_out,

  output logic [63:0]  ts_time,
  output logic         done
);

  timeunit 1ns;
  timeprecision 1ps;

  import ca_model_pkg::*;
  import ca_tb_pkg::*;

  localparam realtime PLL_A_PERIOD = 0.947;
  localparam realtime RST_MIN = 43.104;
  localparam realtime RX_RST_MIN = 32.0;
  localparam realtime TS_RST_MIN = 64.0;
  localparam int HANDSHAKE_LIMIT = 4000;
  localparam int SCAN_TEST_CYCLES = 400;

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

  // run options
  int unsigned seed = 1;
  realtime run_length = 150000.0;
  realtime run_end;

  // figures for the summary
  int writes_done = 0;
  int reads_done = 0;
  int store_reads_done = 0;
  int frame_count_clears = 0;
  int enable_changes = 0;
  int mode_switches = 0;
  int core_resets = 0;
  int rx_resets = 0;
  int ts_resets = 0;
  int time_steps = 0;
  int frames_queued = 0;
  int handshake_timeouts = 0;
  int aligned_groups = 0;
  bit store_pressure = 0;
  int scan_test_cycles = 0;

  // clocks
  realtime pll_a_phase;
  realtime pll_b_phase;
  realtime rx_phase;
  realtime ts_phase;
  realtime scan_phase;

  initial begin
    pll_a = 1'b0;
    pll_b = 1'b0;
    scan_clk = 1'b0;
    rx_clk = 1'b0;
    ts_clk = 1'b0;
    rst_n = 1'b0;
    rx_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    ts_time = '0;
    done = 1'b0;
  end

  // seed and phases come first, so every process below starts from them
  initial begin
    int number;
    if ($value$plusargs("seed=%d", number)) seed = number;
    if ($value$plusargs("length_us=%d", number)) run_length = number * 1000.0;
    seed_random(seed);
    pll_a_phase = 0.1 + (random32() % 900) / 1000.0;
    pll_b_phase = 0.1 + (random32() % 1300) / 1000.0;
    rx_phase = 0.1 + (random32() % 3900) / 1000.0;
    ts_phase = 0.1 + (random32() % 7900) / 1000.0;
    scan_phase = 0.1 + (random32() % 9900) / 1000.0;
  end

  initial begin
    #0.1;
    #(pll_a_phase);
    forever begin
      pll_a = 1'b1;
      #0.473;
      pll_a = 1'b0;
      #0.474;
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

  initial begin
    #0.1;
    #(scan_phase);
    forever begin
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
      #5.0;
    end
  end

  // time base, with a rare step forward that makes the triggers late
  bit [63:0] time_step = 0;

  initial begin
    #0.2;
    ts_now = 64'd1000000000 + 64'(random32() % 1000000);
    ts_time = ts_now;
    forever begin
      @(negedge ts_clk);
      ts_now = ts_now + 64'd8 + time_step;
      time_step = 0;
      ts_time = ts_now;
    end
  end

  // settings that software would keep, mirrored so that resets and random writes can restore them
  bit mode = 1'b0;
  bit [31:0] period = 32'd20000;

  function automatic bit [7:0] random_enables();
    int pick = random_range(0, 9);
    if (pick < 6) return 8'hFF;
    if (pick < 8) return 8'(random32()) | 8'h01;
    return 8'(random32());
  endfunction

  function automatic bit [31:0] ctrl_value(bit [7:0] enables, bit run);
    return {16'd0, enables, 6'd0, mode, run};
  endfunction

  // data for a random write, chosen per register so that traffic keeps flowing most of the time
  function automatic bit [31:0] write_data(bit [12:0] address);
    bit [63:0] start;
    case (address)
      REG_CTRL: return ctrl_value(random_enables(), random_range(0, 9) != 0);
      REG_FRAME_HEIGHT: return (random_range(0, 9) == 0) ? random32() : 32'(random_range(1, 8));
      REG_ROW_TIMEOUT: return (random_range(0, 5) == 0) ? 32'(random_range(100, 2000)) : 32'(random_range(5000, 40000));
      REG_PERIOD_NS: return 32'(random_range(8000, 40000));
      REG_FSYNC_WIDTH: return (random_range(0, 9) == 0) ? random32() : 32'(random_range(0, 40));
      REG_TRIM_LIMIT: return 32'(random_range(0, 200000));
      REG_START_LO, REG_START_HI: begin
        start = ts_now + 64'(random_range(-20000, 60000));
        return (address == REG_START_LO) ? start[31:0] : start[63:32];
      end
      REG_SERVO_CTRL: return (random_range(0, 3) == 0) ? 32'd2 : 32'(random32() % 4) | 32'd1;
      default: ;
    endcase
    if (address >= 13'h100 && address < 13'h200 && address[4:0] == 5'h14) return 32'(random_range(-8000, 8000));
    return random32();
  endfunction

  // every register address of the map, a few unmapped ones and a few in the store window
  bit [12:0] addresses [$];

  function automatic void build_addresses();
    for (int offset = 'h000; offset <= 'h020; offset += 4) addresses.push_back(13'(offset));
    for (int offset = 'h040; offset <= 'h060; offset += 4) addresses.push_back(13'(offset));
    for (int c = 0; c < NUM_CAMERAS; c++) begin
      for (int offset = 0; offset < 'h20; offset += 4) addresses.push_back(13'('h100 + 32 * c + offset));
      addresses.push_back(13'('h200 + 16 * c));
      addresses.push_back(13'('h204 + 16 * c));
    end
    addresses.push_back(13'h024);
    addresses.push_back(13'h064);
    addresses.push_back(13'h0FC);
    addresses.push_back(13'h280);
    addresses.push_back(13'h0FFC);
    addresses.push_back(REG_STORE);
    addresses.push_back(13'h1FFC);
  endfunction

  function automatic void shuffle(ref bit [12:0] list [$]);
    for (int i = list.size() - 1; i > 0; i--) begin
      int j = random_range(0, i);
      bit [12:0] held = list[i];
      list[i] = list[j];
      list[j] = held;
    end
  endfunction

  // axi master, one write channel and one read channel, stopped while a core reset is pending
  bit axi_hold = 1'b1;
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;

  task automatic axi_write(input bit [12:0] address, input bit [31:0] data, input bit [3:0] strobe);
    int aw_wait;
    int w_wait;
    int cycles;
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    write_busy = 1;
    aw_wait = random_range(0, 3) == 0 ? random_range(1, 3) : 0;
    w_wait = random_range(0, 3) == 0 ? random_range(1, 3) : 0;
    aw_done = 0;
    w_done = 0;
    cycles = 0;
    @(negedge axi_clk_out);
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
      if (cycles > HANDSHAKE_LIMIT) begin
        handshake_timeouts++;
        $display("LOCKSTEP NOTE at %0.3f ns: write to %03h not accepted", $realtime, address);
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        write_busy = 0;
        return;
      end
    end
    repeat (random_range(0, 2)) @(negedge axi_clk_out);
    axi_bready = 1'b1;
    cycles = 0;
    forever begin
      #0.01;
      b_fire = axi_bvalid === 1'b1;
      @(negedge axi_clk_out);
      if (b_fire) break;
      cycles++;
      if (cycles > HANDSHAKE_LIMIT) begin
        handshake_timeouts++;
        $display("LOCKSTEP NOTE at %0.3f ns: write to %03h has no response", $realtime, address);
        break;
      end
    end
    axi_bready = 1'b0;
    writes_done++;
    write_busy = 0;
  endtask

  task automatic axi_read(input bit [12:0] address);
    int cycles;
    bit ar_fire;
    bit r_fire;
    read_busy = 1;
    cycles = 0;
    @(negedge axi_clk_out);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    forever begin
      #0.01;
      ar_fire = axi_arready === 1'b1;
      @(negedge axi_clk_out);
      if (ar_fire) break;
      cycles++;
      if (cycles > HANDSHAKE_LIMIT) begin
        handshake_timeouts++;
        $display("LOCKSTEP NOTE at %0.3f ns: read of %03h not accepted", $realtime, address);
        axi_arvalid = 1'b0;
        read_busy = 0;
        return;
      end
    end
    axi_arvalid = 1'b0;
    axi_araddr = 13'(random32());
    repeat (random_range(0, 2)) @(negedge axi_clk_out);
    axi_rready = 1'b1;
    cycles = 0;
    forever begin
      #0.01;
      r_fire = axi_rvalid === 1'b1;
      @(negedge axi_clk_out);
      if (r_fire) break;
      cycles++;
      if (cycles > HANDSHAKE_LIMIT) begin
        handshake_timeouts++;
        $display("LOCKSTEP NOTE at %0.3f ns: read of %03h has no response", $realtime, address);
        break;
      end
    end
    axi_rready = 1'b0;
    reads_done++;
    if (address[12]) store_reads_done++;
    read_busy = 0;
  endtask

  task automatic wait_axi_idle();
    while (write_busy || read_busy) #1;
  endtask

  // settings after power-up and after each core reset
  task automatic configure();
    bit [63:0] start;
    axi_write(REG_FRAME_HEIGHT, 32'(random_range(1, 6)), 4'hF);
    axi_write(REG_ROW_TIMEOUT, 32'(random_range(8000, 30000)), 4'hF);
    axi_write(REG_LINE_DELAY, random32(), 4'hF);
    axi_write(REG_IRQ_ENABLE, random32(), 4'hF);
    axi_write(REG_FSYNC_WIDTH, 32'(random_range(1, 30)), 4'hF);
    period = 32'(random_range(10000, 30000));
    axi_write(REG_PERIOD_NS, period, 4'hF);
    for (int c = 0; c < NUM_CAMERAS; c++) axi_write(13'('h114 + 32 * c), 32'(random_range(-3000, 3000)), 4'hF);
    start = ts_now + 64'(random_range(3000, 12000));
    axi_write(REG_START_LO, start[31:0], 4'hF);
    axi_write(REG_START_HI, start[63:32], 4'hF);
    axi_write(REG_SERVO_CTRL, 32'd1, 4'hF);
    axi_write(REG_CTRL, ctrl_value(8'hFF, 1'b1), 4'hF);
  endtask

  // random writes: every address in each pass, in a new order each pass
  initial begin
    bit [12:0] pass [$];
    bit [12:0] address;
    bit [3:0] strobe;
    build_addresses();
    #0.5;
    forever begin
      if (pass.size() == 0) begin
        pass = addresses;
        shuffle(pass);
      end
      repeat (random_range(1, 60)) @(negedge axi_clk_out);
      if (axi_hold || done) begin
        #10;
        continue;
      end
      address = pass.pop_front();
      if (address == REG_STORE || address == 13'h1FFC) address = REG_STORE | 13'(random32() % 4096);
      strobe = (random_range(0, 7) == 0) ? 4'(random32()) : 4'hF;
      if (address == REG_CTRL) enable_changes++;
      if (address >= 13'h100 && address < 13'h200 && address[4:0] == 5'h10) frame_count_clears++;

      // an arm mostly follows a fresh start time, so that it is taken
      if (address == REG_SERVO_CTRL && random_range(0, 3) != 0) begin
        axi_write(REG_START_LO, write_data(REG_START_LO), 4'hF);
        axi_write(REG_START_HI, write_data(REG_START_HI), 4'hF);
      end
      axi_write(address, write_data(address), strobe);

      // a clear of one camera's frame count now and then, alone
      if (random_range(0, 15) == 0 && !axi_hold) begin
        axi_write(13'('h110 + 32 * random_range(0, 7)), random32(), 4'hF);
        frame_count_clears++;
      end
    end
  end

  // random reads of registers, of the store window and of any address, alongside the writes
  initial begin
    int pick;
    bit [12:0] address;
    wait (addresses.size() > 0);
    #0.5;
    forever begin
      if (!store_pressure) repeat (random_range(0, 40)) @(negedge axi_clk_out);
      if (axi_hold || done) begin
        #10;
        continue;
      end
      pick = store_pressure ? 0 : random_range(0, 9);
      if (pick < 4) address = REG_STORE | 13'(random32() % 4096);
      else if (pick < 9) address = addresses[random_range(0, addresses.size() - 1)];
      else address = 13'(random32());
      axi_read(address);
    end
  end

  // camera traffic: frames of all cameras in one schedule, each camera shifted, with wrong
  // lengths, lost starts of frame and cut frames now and then
  function automatic void queue_frame(int c, realtime start, int lines, realtime line_time);
    frame_spec spec;
    bit [63:0] stamp = ts_now + 64'(random_range(0, period)) + 64'($rtoi(start - $realtime));
    spec = new(c, start, line_time, lines, stamp);
    case (random_range(0, 39))
      0: spec.embedded_beats = random_range(1, 2);
      1: spec.embedded_beats = random_range(3, 85);
      2: spec.embedded_beats = random_range(87, 959);
      3: spec.line_beats[random_range(0, lines - 1)] = random_range(1, 959);
      4: spec.line_beats[random_range(0, lines - 1)] = random_range(961, 1000);
      5: spec.drop_tuser = 1;
      6: begin
        spec.stop_line = random_range(-1, lines - 1);
        spec.stop_beat = random_range(1, 900);
      end
      7: begin
        spec.pause_line = random_range(0, lines - 1);
        spec.pause = random_range(100, 3000);
      end
      default: ;
    endcase
    frame_queue[c].push_back(spec);
    frames_queued++;
  endfunction

  initial begin
    int lines;
    realtime start;
    realtime line_time;
    int spread;
    bit idle;
    wait (rst_n === 1'b1);
    #2000;
    while (!done) begin
      lines = random_range(1, 7);
      line_time = (random_range(0, 2) == 0) ? 0.0 : 960 * 4.0 + random_range(0, 4000);
      start = $realtime + random_range(100, 3000);

      // A quarter of the frames start together in all cameras, with back-to-back store reads, so
      // that the store takes fewer words than the eight embedded lines bring and the parsers stall.
      spread = 2500;
      if (random_range(0, 3) == 0) begin
        spread = 0;
        aligned_groups++;
        fork
          begin
            #(start - $realtime);
            store_pressure = 1;
            #1500;
            store_pressure = 0;
          end
        join_none
      end
      for (int c = 0; c < NUM_CAMERAS; c++)
        queue_frame(c, start + random_range(0, spread), lines, line_time);
      while (!done) begin
        idle = 1;
        for (int c = 0; c < NUM_CAMERAS; c++)
          if (frame_queue[c].size() != 0 || source_busy[c]) idle = 0;
        if (idle) break;
        #200;
      end
    end
  end

  // isp stalls
  initial begin
    in_core_reset = 1;
    ready_random = 1;
    #0.2;
    ready_high_max = random_range(4, 60);
    ready_low_max = random_range(1, 12);
  end

  // resets alone in mid-traffic, two mode switches and a time step, each at a random moment
  task automatic core_reset();
    axi_hold = 1;
    wait_axi_idle();
    #(random_range(0, 20));
    rst_n = 1'b0;
    #(RST_MIN + random_range(0, 40));
    rst_n = 1'b1;
    core_resets++;
    mode = 1'b0;
    fork : restart
      @(posedge axi_clk_out);
      #2000;
    join_any
    disable restart;
    configure();
    axi_hold = 0;
  endtask

  task automatic switch_mode();
    axi_hold = 1;
    wait_axi_idle();
    mode = !mode;
    axi_write(REG_CTRL, ctrl_value(random_enables(), 1'b1), 4'hF);
    mode_switches++;
    axi_hold = 0;
  endtask

  typedef enum int {
    EVENT_SWITCH,
    EVENT_CORE_RESET,
    EVENT_RX_RESET,
    EVENT_TS_RESET,
    EVENT_TIME_STEP
  } event_e;

  initial begin
    event_e events [$];
    event_e held;
    realtime gap;
    int rounds;
    int j;
    #1;
    run_end = run_length;

    // power-up, all resets together
    #200;
    rst_n = 1'b1;
    rx_rst_n = 1'b1;
    ts_rst_n = 1'b1;
    @(posedge axi_clk_out);
    repeat (random_range(0, 3)) @(posedge axi_clk_out);
    configure();
    axi_hold = 0;

    // one round of events in each 200 us of the run, in a new order each round
    rounds = (run_length < 400000.0) ? 1 : $rtoi(run_length / 200000.0);
    for (int round = 0; round < rounds; round++) begin
      events = '{EVENT_SWITCH, EVENT_SWITCH, EVENT_CORE_RESET, EVENT_RX_RESET, EVENT_TS_RESET, EVENT_TIME_STEP};
      for (int i = events.size() - 1; i > 0; i--) begin
        j = random_range(0, i);
        held = events[i];
        events[i] = events[j];
        events[j] = held;
      end
      gap = (run_length * 0.9) / (rounds * events.size());
      foreach (events[i]) begin
        #(gap * (0.5 + (random32() % 1000) / 1000.0));
        $display("[%0.3f ns] %s", $realtime, events[i].name());
        case (events[i])
          EVENT_SWITCH: switch_mode();
          EVENT_CORE_RESET: core_reset();
          EVENT_RX_RESET: begin
            rx_rst_n = 1'b0;
            #(RX_RST_MIN + random_range(0, 30));
            rx_rst_n = 1'b1;
            rx_resets++;
          end
          EVENT_TS_RESET: begin
            ts_rst_n = 1'b0;
            #(TS_RST_MIN + random_range(0, 30));
            ts_rst_n = 1'b1;
            ts_resets++;
          end
          EVENT_TIME_STEP: begin
            time_step = 64'(3) * period;
            time_steps++;
          end
          default: ;
        endcase
      end
    end

    if ($realtime < run_end) #(run_end - $realtime);

    // scan capture to close the run, all clocks from scan_clk with the gates in their own control
    axi_hold = 1;
    wait_axi_idle();
    @(negedge scan_clk);
    test_mode = 1'b1;
    repeat (SCAN_TEST_CYCLES) begin
      @(negedge scan_clk);
      scan_test_cycles++;
    end
    done = 1'b1;
  end

endmodule
