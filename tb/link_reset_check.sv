module link_reset_check
  import ca_tb_pkg::*;
#(
  parameter string NAME = "link reset"
) (
  input logic clk,
  input logic own_rst_n,
  input logic link_rst_n,
  input logic test_mode
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime last_rise = -1.0;
  realtime changed_at = 0;
  logic    previous = 1'bx;
  logic    known = 1'b0;
  logic    held = 1'b0;
  logic    released = 1'b0;

  always @(posedge clk) last_rise = $realtime;

  // the end runs from the first release of its own reset
  always @(own_rst_n) begin
    if (own_rst_n === 1'b0) held = 1'b1;
    if (own_rst_n === 1'b1 && held) released = 1'b1;
  end

  // A change away from a rising edge is allowed only while the end's own reset holds it, before its
  // first release, or in test mode, where the synchronizers are bypassed. Other events of the same
  // time step settle before the check.
  always @(link_rst_n) begin
    changed_at = $realtime;
    known = previous === 1'b0 || previous === 1'b1;
    previous = link_rst_n;
    #0.001;
    if (known && released && changed_at != last_rise && own_rst_n === 1'b1 && test_mode !== 1'b1) begin
      fail($sformatf("%s went to %b at %0.3f ns, not at a rising edge of its clock, while its own end was running",
                     NAME, link_rst_n, changed_at));
    end
  end

endmodule

bind ts_bridge link_reset_check #(.NAME("u_ts_bridge.core_link_rst_n")) u_core_link_check (
  .clk        (core_clk),
  .own_rst_n  (core_rst_n),
  .link_rst_n (core_link_rst_n),
  .test_mode  (test_mode)
);

bind ts_bridge link_reset_check #(.NAME("u_ts_bridge.axi_link_rst_n")) u_axi_link_check (
  .clk        (axi_clk),
  .own_rst_n  (axi_rst_n),
  .link_rst_n (axi_link_rst_n),
  .test_mode  (test_mode)
);

bind ts_bridge link_reset_check #(.NAME("u_ts_bridge.ts_link_rst_n")) u_ts_link_check (
  .clk        (ts_clk),
  .own_rst_n  (ts_rst_n),
  .link_rst_n (ts_link_rst_n),
  .test_mode  (test_mode)
);

bind ingress_fifo link_reset_check #(.NAME("ingress FIFO write_rst_n")) u_write_link_check (
  .clk        (rx_clk),
  .own_rst_n  (rx_rst_n),
  .link_rst_n (write_rst_n),
  .test_mode  (test_mode)
);

bind ingress_fifo link_reset_check #(.NAME("ingress FIFO read_rst_n")) u_read_link_check (
  .clk        (core_clk),
  .own_rst_n  (core_rst_n),
  .link_rst_n (read_rst_n),
  .test_mode  (test_mode)
);
