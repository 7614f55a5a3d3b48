# clock switch, packed against the southwest corner next to the pll pins
set switch_patterns {
  u_clock_reset.u_gate_a.* u_clock_reset.u_gate_b.* u_clock_reset.u_switch_or.*
  u_clock_reset.u_core_mux.* u_clock_reset.u_axi_mux.* u_clock_reset.u_core_reset_mux.*
  u_clock_reset.divider*
}
set switch_offset {1.0 0.0}

# The switch gates and the buffers on the pll pins are slvt, to centre the phase at the
# root test mux at the three corners (phase record, switch cells).
set switch_gate_master ICGx2_ASAP7_75t_SL
set pll_root_buffer BUFx16f_ASAP7_75t_SL

# clock tree, slvt
# With the extracted wires, an lvt tree put core_clk's sinks 368 to 412 ps after the pll_a pin
# at SS (run 17), against the specification's 350 ps.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew 40
# Leaves of at most 40 registers within 60 um: the tree builder's own clusters put the free
# registers a level deeper than the gated groups' and core_clk 14 ps later at SS (CTS-0901)
set clock_cluster_size 40
set clock_cluster_diameter 60
set clock_max_slew 55
set clock_wire_layer M5
set clock_trunk_layers M4:M7

# the test muxes whose scan_clk input is delayed to the core_clk tree's mean arrival in shift
set shift_delayed_muxes {u_clock_reset.u_rx_mux.u_ao u_clock_reset.u_ts_mux.u_ao u_clock_reset.u_axi_mux.u_ao}
set shift_delay_cell BUFx2_ASAP7_75t_SL
set shift_delay_max_cells 24
set shift_delay_min_gap 10.0

# register group gates by the fanout they drive, slvt like the tree's buffers
set group_gate_masters {
  12 ICGx2_ASAP7_75t_SL
  24 ICGx3_ASAP7_75t_SL
  40 ICGx4_ASAP7_75t_SL
  1000000 ICGx5_ASAP7_75t_SL
}

# the bank clock gates, sized for the SRAM clock pin of 25 fF
set bank_gate_master ICGx8DC_ASAP7_75t_SL

# ports without a buffer of their own: the clocks, which the tree drives or starts from
set unbuffered_ports {pll_a pll_b scan_clk rx_clk ts_clk isp_clk axi_clk_out}
set port_buffer BUFx2_ASAP7_75t_R

# inputs held by case analysis in every mode
set constant_ports {scan_en test_mode}

# repair after the tree, in ps
# Hold is only repaired where it is missed here, since the placement's wire estimate is
# replaced by global routes before the hold margin is applied.
set setup_margin 5
set hold_margin 0

# the divider's own cells toward the axi mux and toward the far readers of axi_phase
set divider_inverter INVx3_ASAP7_75t_L
set divider_buffer BUFx4f_ASAP7_75t_R
