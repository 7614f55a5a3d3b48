# hold on the extracted layout, in ps
# Sign-off's hold slack at FF read 2 to 4 ps below the flow's extracted figure on run 12
# (SRAM data and address inputs).
set eco_hold_margin 8
set eco_port_hold_margin 8

# Masters swapped on the routed layout, instance and master. The five cells on the pll_a path
# to the root test mux are chosen so that the phase there stays within 0.5 ps of half the
# period at SS, TT and FF, in both the early and the late arrivals, on the routed wires. The
# root mux's small load keeps the spread between early and late low (phase record, routed
# layout).
set eco_masters {
  clkbuf_0_pll_a                  BUFx16f_ASAP7_75t_L
  u_clock_reset.u_gate_a.u_icg    ICGx1_ASAP7_75t_L
  u_clock_reset.u_switch_or.u_or  NOR3x1_ASAP7_75t_R
  u_clock_reset.u_core_mux.u_ao   NOR2xp67_ASAP7_75t_L
  core_root_buffer                BUFx10_ASAP7_75t_R
}
