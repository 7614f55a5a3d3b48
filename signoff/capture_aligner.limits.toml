# capture aligner: the specification's limits
# modes: func_a (pll_a, 1.056 GHz), func_b (pll_b, 742.5 MHz), shift (scan_clk, 100 MHz)
# setup uncertainty is 3% of each clock's period, hold uncertainty 8 ps

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeram_256x64 = 1.0

# clocks of the functional modes (the PLL clocks also in shift, for the clock switch's own flops)

[[timing.clock]]
name = ["pll_a"]
modes = ["func_a", "func_b", "shift"]
period_ns = 0.947
uncertainty_ns = [0.008, 0.0285]

[[timing.clock]]
name = ["pll_b"]
modes = ["func_a", "func_b", "shift"]
period_ns = 1.347
uncertainty_ns = [0.008, 0.0405]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func_a", "func_b"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = ["ts_clk"]
modes = ["func_a", "func_b"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.24]

# mode A: core_clk from pll_a, forwarded to the ISP as isp_clk

[[timing.clock]]
name = ["core_clk", "isp_clk"]
modes = ["func_a"]
period_ns = 0.947
uncertainty_ns = [0.008, 0.0285]

[[timing.clock]]
name = ["axi_clk", "axi_clk_out"]
modes = ["func_a"]
period_ns = 1.894
uncertainty_ns = [0.008, 0.057]

# mode B: core_clk from pll_b, forwarded to the ISP as isp_clk

[[timing.clock]]
name = ["core_clk", "isp_clk"]
modes = ["func_b"]
period_ns = 1.347
uncertainty_ns = [0.008, 0.0405]

[[timing.clock]]
name = ["axi_clk", "axi_clk_out"]
modes = ["func_b"]
period_ns = 2.694
uncertainty_ns = [0.008, 0.081]

# scan shift

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# west: camera ingress on rx_clk

[[timing.port]]
name = ["cam_*"]
modes = ["func_a", "func_b"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# east: ISP egress on core_clk

[[timing.port]]
name = ["isp_*"]
modes = ["func_a"]
input_ns = [0.0, 0.379]
output_ns = [0.0, 0.426]

[[timing.port]]
name = ["isp_*"]
modes = ["func_b"]
input_ns = [0.0, 0.539]
output_ns = [0.0, 0.606]

# north: AXI4-Lite on axi_clk, time value and FSYNC on ts_clk

[[timing.port]]
name = ["axi_*"]
modes = ["func_a"]
input_ns = [0.0, 0.947]
output_ns = [0.0, 0.947]

[[timing.port]]
name = ["axi_*"]
modes = ["func_b"]
input_ns = [0.0, 1.347]
output_ns = [0.0, 1.347]

[[timing.port]]
name = ["ts_time*"]
modes = ["func_a", "func_b"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["fsync*"]
modes = ["func_a", "func_b"]
output_ns = [0.0, 4.4]

# scan ports in shift, against scan_clk

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port: neighbor's driver and load

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput: a row of all eight cameras (5,120 beats) in under half of the 11,000-cycle line time
[[goal]]
figure = "bench_max_row_cycles"
max = 5499

# outline, fixed at RTL freeze: 36,140 um2 of synthesized cell and macro area at 54% starting
# utilization, about 1.4:1, with the core margin; the die measured 69,765 um2
[[goal]]
figure = "die_area_um2"
max = 70000
