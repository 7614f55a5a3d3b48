source [file join [file dirname [info script]] clock_switch.sdc]

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# forwarded clocks
# in shift the forwarded clock ports carry scan_clk from the root test muxes
create_generated_clock -name isp_clk -combinational -source [get_ports scan_clk] -master_clock scan_clk [get_ports isp_clk]
create_generated_clock -name axi_clk_out -combinational -source [get_ports scan_clk] -master_clock scan_clk [get_ports axi_clk_out]
set_clock_uncertainty -setup 300 [get_clocks {isp_clk axi_clk_out}]
set_clock_uncertainty -hold 8 [get_clocks {isp_clk axi_clk_out}]

# test pins
# test_mode is high in shift, so every root test mux passes scan_clk
set_case_analysis 1 [get_ports test_mode]
# scan_en is high in shift, so every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# resets
# the reset inputs are held high while the chains shift
set_case_analysis 1 [get_ports {rst_n rx_rst_n ts_rst_n}]

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl

# every data port against scan_clk
set scan_outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {scan_in* cam_tdata* cam_tvalid* cam_tuser* cam_tlast* isp_tready axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready ts_time*}]
set data_outputs [get_ports {scan_out* cam_tready* isp_tdata* isp_tvalid isp_tlast isp_tuser isp_tdest* axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid axi_irq fsync*}]
set_input_delay {*}$scan_outside -max 4000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 4000 $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs

# scan_clk and the plls
# mode_target, on scan_clk in shift, reaches the switch's flops only through their synchronizers.
# the path is bounded to the pll_a period without clock latency, and has no hold check.
# nothing runs back from the plls to scan_clk, because scan_en holds the state synchronizer's scan muxes
# on their chain inputs and test_mode gives the core reset mux rst_n in place of core_hold.
set_max_delay 947 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {pll_a pll_b}]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {pll_a pll_b}]
