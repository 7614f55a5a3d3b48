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

# clock tree, lvt
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 40
set clock_max_slew 55
set clock_wire_layer M5
set clock_trunk_layers M4:M7

# the bank clock gates, sized for the SRAM clock pin of 25 fF
set bank_gate_master ICGx8DC_ASAP7_75t_L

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
