# test pins
# test_mode is low in the functional modes, so the root test muxes pass the functional clocks
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in the functional modes, so every flop takes its data input
set_case_analysis 0 [get_ports scan_en]

# clock switch
# the idle pll's gate enable is held low, so only the active pll reaches core_clk
set_case_analysis 0 [get_pins $idle_gate/ENA]

# core clock
# core_clk is the active pll as it leaves the root test mux
create_generated_clock -name core_clk -combinational -source [get_ports $core_pll] -master_clock $core_pll [get_pins u_clock_reset.u_core_mux.u_ao/Y]
set_clock_uncertainty -setup $core_uncertainty [get_clocks core_clk]

# axi clock
# axi_clk is created on the axi test mux output, because a clock on the divider's own output stops the tree builder
create_generated_clock -name axi_clk -divide_by 2 -source [get_pins u_clock_reset.u_core_mux.u_ao/Y] -master_clock core_clk [get_pins u_clock_reset.u_axi_mux.u_ao/Y]
set_clock_uncertainty -setup $axi_uncertainty [get_clocks axi_clk]

# forwarded clocks
create_generated_clock -name isp_clk -combinational -source [get_pins u_clock_reset.u_core_mux.u_ao/Y] -master_clock core_clk [get_ports isp_clk]
create_generated_clock -name axi_clk_out -combinational -source [get_pins u_clock_reset.u_axi_mux.u_ao/Y] -master_clock axi_clk [get_ports axi_clk_out]
set_clock_uncertainty -setup $core_uncertainty [get_clocks isp_clk]
set_clock_uncertainty -setup $axi_uncertainty [get_clocks axi_clk_out]

# receive and time base clocks
create_clock -name rx_clk -period 4000 [get_ports rx_clk]
create_clock -name ts_clk -period 8000 [get_ports ts_clk]
set_clock_uncertainty -setup 120 [get_clocks rx_clk]
set_clock_uncertainty -setup 240 [get_clocks ts_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk isp_clk axi_clk_out rx_clk ts_clk}]

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl

# west: camera ingress
set rx_outside [at_mean_arrival rx_clk]
set cam_inputs [get_ports {cam_tdata* cam_tvalid* cam_tuser* cam_tlast*}]
set_input_delay {*}$rx_outside -max 1800 $cam_inputs
set_input_delay {*}$rx_outside -min 0 $cam_inputs
set_output_delay {*}$rx_outside -max 1800 [get_ports cam_tready*]
set_output_delay {*}$rx_outside -min 0 [get_ports cam_tready*]

# east: isp egress
set core_outside [at_mean_arrival core_clk]
set isp_outputs [get_ports {isp_tdata* isp_tvalid isp_tlast isp_tuser isp_tdest*}]
set_input_delay {*}$core_outside -max $isp_input_delay [get_ports isp_tready]
set_input_delay {*}$core_outside -min 0 [get_ports isp_tready]
set_output_delay {*}$core_outside -max $isp_output_delay $isp_outputs
set_output_delay {*}$core_outside -min 0 $isp_outputs

# north: register interface
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid axi_irq}]
set_input_delay {*}$axi_outside -max $axi_delay $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_delay $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# north: time base and triggers
set ts_outside [at_mean_arrival ts_clk]
set_input_delay {*}$ts_outside -max 3200 [get_ports ts_time*]
set_input_delay {*}$ts_outside -min 0 [get_ports ts_time*]
set_output_delay {*}$ts_outside -max 4400 [get_ports fsync*]
set_output_delay {*}$ts_outside -min 0 [get_ports fsync*]

# scan ports
# the chains carry no functional data, so the scan ports keep the share of the period that they have in shift, against core_clk
set scan_delay [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $scan_delay [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# resets
# the reset inputs are asynchronous and are taken only through synchronizers.
# they are bounded to the pll_a period without clock latency, and have no hold or removal check.
set_max_delay 947 -ignore_clock_latency -from [get_ports {rst_n rx_rst_n ts_rst_n}]
set_false_path -hold -from [get_ports {rst_n rx_rst_n ts_rst_n}]

# rx_clk and core_clk
# FIFO pointers cross in Gray code through synchronizers, and a FIFO word is read only after its pointer has been synchronized.
# paths both ways are bounded to the core period without clock latency, and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# core_clk, axi_clk and ts_clk
# timestamps, settings and status cross by toggle handshakes, and their data are held until the request has been synchronized.
# paths both ways are bounded to the core period without clock latency, and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {core_clk axi_clk}] -to [get_clocks ts_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks {core_clk axi_clk}]
set_false_path -hold -from [get_clocks {core_clk axi_clk}] -to [get_clocks ts_clk]
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks {core_clk axi_clk}]

# clock switch and the core clocks
# the switch's own flops meet core_clk and axi_clk only at synchronizers (mode bit, gate enables) and at the core reset, which moves only while both gates are off.
# paths both ways are bounded to the pll_a period without clock latency, and have no hold check.
set_max_delay 947 -ignore_clock_latency -from [get_clocks {pll_a pll_b}] -to [get_clocks {core_clk axi_clk}]
set_max_delay 947 -ignore_clock_latency -from [get_clocks {core_clk axi_clk}] -to [get_clocks {pll_a pll_b}]
set_false_path -hold -from [get_clocks {pll_a pll_b}] -to [get_clocks {core_clk axi_clk}]
set_false_path -hold -from [get_clocks {core_clk axi_clk}] -to [get_clocks {pll_a pll_b}]
