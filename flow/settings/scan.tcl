# flops clocked straight from these ports stay off the chains (the clock switch)
set scan_excluded_clocks {pll_a pll_b}
set scan_chain_count 16
set scan_balance 0.05
set scan_mux_master AO22x1_ASAP7_75t_R
set scan_inverter_master INVx2_ASAP7_75t_R
set scan_lockup_master DLLx1_ASAP7_75t_R
set scan_band_height 10.8
