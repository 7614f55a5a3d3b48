module fifo_depth_tb #(
  parameter int DEPTH = 8
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS_PER_PHASE = 6000;
  localparam int PHASES = 4;

  int unsigned seed = 1;
  int errors = 0;

  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rx_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  logic [23:0] cam_tdata = '0;
  logic        cam_tvalid = 1'b0;
  logic        cam_tuser = 1'b0;
  logic        cam_tlast = 1'b0;
  wire         cam_tready;

  wire         out_valid;
  wire  [23:0] out_data;
  wire         out_user;
  wire         out_last;
  logic        out_ready = 1'b0;
  wire         read_rst_n;

  ingress_fifo #(.DEPTH(DEPTH)) dut (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .cam_tdata  (cam_tdata),
    .cam_tvalid (cam_tvalid),
    .cam_tuser  (cam_tuser),
    .cam_tlast  (cam_tlast),
    .cam_tready (cam_tready),
    .discard    (1'b0),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_user   (out_user),
    .out_last   (out_last),
    .out_ready  (out_ready),
    .read_rst_n (read_rst_n)
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // own generator, so a run repeats exactly
  bit [63:0] state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned random32();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  // rx_clk at 4 ns; the core clock changes period with each phase, from faster than rx_clk to far slower
  realtime core_half [PHASES] = '{0.4735, 6.1, 1.9, 2.0};
  int valid_percent [PHASES] = '{90, 100, 60, 100};
  int ready_percent [PHASES] = '{70, 40, 100, 15};
  int phase = 0;

  initial begin
    #0.7;
    forever begin
      rx_clk = 1'b1;
      #2.0;
      rx_clk = 1'b0;
      #2.0;
    end
  end

  initial begin
    #1.3;
    forever begin
      core_clk = 1'b1;
      #(core_half[phase]);
      core_clk = 1'b0;
      #(core_half[phase]);
    end
  end

  // beats in flight, in order of writing
  logic [25:0] sent [$];
  longint written = 0;
  longint received = 0;
  bit writing_done = 0;

  // Both sides drive at the falling edge. The ready seen there is the one that the next rising edge
  // uses, so a beat offered with it high is taken at that edge.
  bit taken = 0;

  initial begin
    wait (rx_rst_n && core_rst_n);
    for (int p = 0; p < PHASES; p++) begin
      phase = p;
      for (int n = 0; n < BEATS_PER_PHASE; ) begin
        @(negedge rx_clk);
        if (taken) begin
          cam_tvalid = 1'b0;
          taken = 0;
        end
        if (!cam_tvalid && chance(valid_percent[phase])) begin
          {cam_tlast, cam_tuser, cam_tdata} = 26'(random32());
          cam_tvalid = 1'b1;
        end
        if (cam_tvalid && cam_tready === 1'b1) begin
          sent.push_back({cam_tlast, cam_tuser, cam_tdata});
          written++;
          n++;
          taken = 1;
        end
      end
    end
    @(negedge rx_clk);
    cam_tvalid = 1'b0;
    writing_done = 1;
  end

  logic [25:0] expected;

  always @(negedge core_clk) begin
    if (read_rst_n === 1'b1) begin
      out_ready = chance(ready_percent[phase]);
      if (out_valid === 1'b1 && out_ready) begin
        if (sent.size() == 0) begin
          fail($sformatf("beat %0d read with none written", received));
        end else begin
          expected = sent.pop_front();
          if ({out_last, out_user, out_data} !== expected)
            fail($sformatf("beat %0d reads %07h, expected %07h", received, {out_last, out_user, out_data}, expected));
        end
        received++;
      end
    end
  end

  // the FIFO holds DEPTH beats and its output register one more
  longint full_cycles = 0;
  longint most_held = 0;

  always @(negedge rx_clk) begin
    if (rx_rst_n && cam_tready === 1'b0 && written > 0) full_cycles++;
    if (written - received > most_held) most_held = written - received;
    if (written - received > DEPTH + 1)
      fail($sformatf("%0d beats held, more than the depth of %0d and the output register", written - received, DEPTH));
  end

  initial begin
    realtime limit;
    if ($value$plusargs("seed=%d", seed)) ;
    state = 64'h9E3779B97F4A7C15 ^ ({32'd0, seed} * 64'hBF58476D1CE4E5B9);
    $display("FIFO RUN depth %0d, seed %0d", DEPTH, seed);
    #50;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    limit = $realtime + 2000000;
    while (!(writing_done && sent.size() == 0) && $realtime < limit && errors < 10) #100;
    if (!writing_done || sent.size() != 0)
      fail($sformatf("%0d beats written, %0d read", written, received));
    $display("FIGURE beats %0d", received);
    $display("FIGURE most_held %0d", most_held);
    $display("FIGURE full_cycles %0d", full_cycles);
    if (errors == 0) $display("FIFO PASS");
    else $display("FIFO FAIL: %0d errors", errors);
    $finish;
  end

endmodule
