module phase_monitor #(
  parameter string NAME = "core_clk"
) (
  input  logic clk,
  input  logic enable,
  output real  shortest_high,
  output real  shortest_low,
  output real  longest_low
);

  import switch_pkg::*;

  localparam realtime PHASE_LIMIT = 0.473;

  realtime last_rise;
  realtime last_fall;
  bit started;

  initial begin
    shortest_high = 1.0e9;
    shortest_low = 1.0e9;
    longest_low = 0.0;
    started = 0;
  end

  always @(clk) begin
    if (!enable) begin
      started = 0;
    end else if (clk === 1'b1) begin
      if (started) begin
        if ($realtime - last_fall < shortest_low) begin
          shortest_low = $realtime - last_fall;
        end
        if ($realtime - last_fall > longest_low) begin
          longest_low = $realtime - last_fall;
        end
        if ($realtime - last_fall < PHASE_LIMIT) begin
          fail("phase", $sformatf("%s low phase of %0.1f ps", NAME, 1000.0 * ($realtime - last_fall)));
        end
      end
      last_rise = $realtime;
      started = 1;
    end else if (clk === 1'b0) begin
      if (started) begin
        if ($realtime - last_rise < shortest_high) begin
          shortest_high = $realtime - last_rise;
        end
        if ($realtime - last_rise < PHASE_LIMIT) begin
          fail("phase", $sformatf("%s high phase of %0.1f ps", NAME, 1000.0 * ($realtime - last_rise)));
        end
        last_fall = $realtime;
      end
    end else begin
      fail("phase", $sformatf("%s is %b", NAME, clk));
    end
  end

endmodule
