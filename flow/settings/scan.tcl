# flops clocked straight from these ports stay off the chains (the clock switch)
set scan_excluded_clocks {pll_a pll_b}
set scan_chain_count 16
set scan_balance 0.05
# clock trees in chain order, each named by its root; every chain ends on the last
set scan_tree_order {
  u_clock_reset.u_rx_mux.u_ao u_clock_reset.u_ts_mux.u_ao u_clock_reset.u_axi_mux.u_ao u_clock_reset.u_core_mux.u_ao
}
set scan_mux_master AO22x1_ASAP7_75t_R
set scan_inverter_master INVx2_ASAP7_75t_R
set scan_lockup_master DLLx1_ASAP7_75t_R
set scan_band_height 10.8
