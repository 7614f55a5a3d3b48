module trigger_gen (
  input  logic        ts_clk,
  input  logic        ts_rst_n,
  input  logic        scan_en,

  input  logic [63:0] time_now,
  input  logic        armed,
  input  logic        load,
  input  logic [63:0] start_time,
  input  logic [31:0] offset,
  input  logic [31:0] period_ns,
  input  logic [31:0] period_frac,
  input  logic [31:0] trim,
  input  logic [15:0] fsync_width,

  output logic        lost,
  output logic        fsync
);

  logic [63:0] trigger_ns;
  logic [31:0] trigger_frac;
  logic [63:0] late_ns;
  logic        due;
  logic        fire;
  logic [95:0] step;
  logic [95:0] next_trigger;
  logic [15:0] remaining;

  logic        trigger_load;
  logic        trigger_clk;
  logic        width_load;
  logic        width_clk;

  // next trigger time, integer ns and a 32-bit fraction
  assign step         = {32'd0, period_ns, period_frac} - {{32{trim[31]}}, trim, 32'd0};
  assign next_trigger = {trigger_ns, trigger_frac} + step;
  assign late_ns      = trigger_ns + {32'd0, period_ns};
  assign due          = armed & (time_now >= trigger_ns);
  assign fire         = due & (time_now < late_ns);

  // late by a whole period or more: the servo disarms instead of firing a burst of catch-up pulses
  assign lost = due & (time_now >= late_ns);

  assign trigger_load = !ts_rst_n | load | fire;

  clock_gate u_trigger_clock_gate (
    .clk         (ts_clk),
    .enable      (trigger_load),
    .test_enable (scan_en),
    .gated_clk   (trigger_clk)
  );

  always_ff @(posedge trigger_clk) begin
    if (!ts_rst_n) begin
      trigger_ns   <= '0;
      trigger_frac <= '0;
    end else if (load) begin
      trigger_ns   <= start_time + {{32{offset[31]}}, offset};
      trigger_frac <= '0;
    end else begin
      {trigger_ns, trigger_frac} <= next_trigger;
    end
  end

  // pulse width counter; a disarm at a zero count leaves it at zero, so it takes no clock edge
  assign width_load = !ts_rst_n | fire | (remaining != 16'd0);

  clock_gate u_width_clock_gate (
    .clk         (ts_clk),
    .enable      (width_load),
    .test_enable (scan_en),
    .gated_clk   (width_clk)
  );

  always_ff @(posedge width_clk) begin
    if (!ts_rst_n || !armed) begin
      remaining <= '0;
    end else if (fire) begin
      remaining <= fsync_width == 16'd0 ? 16'd0 : fsync_width - 16'd1;
    end else begin
      remaining <= remaining - 16'd1;
    end
  end

  always_ff @(posedge ts_clk or negedge ts_rst_n) begin
    if (!ts_rst_n) begin
      fsync <= 1'b0;
    end else if (!armed) begin
      fsync <= 1'b0;
    end else if (fire) begin
      fsync <= 1'b1;
    end else if (remaining == 16'd0) begin
      fsync <= 1'b0;
    end
  end

endmodule
