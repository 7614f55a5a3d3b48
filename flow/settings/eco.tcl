# hold on the extracted layout, in ps
# Sign-off's hold slack at FF read 2 to 4 ps below the flow's extracted figure on run 12
# (SRAM data and address inputs).
set eco_hold_margin 8
set eco_port_hold_margin 8

# Masters swapped on the routed layout, instance and master. The pll_a switch gate and the root
# mux's output stage are sized to centre the phase at the root test mux on the routed wires
# (phase record, routed layout).
set eco_masters {
  u_clock_reset.u_gate_a.u_icg   ICGx1_ASAP7_75t_L
  u_clock_reset.u_core_mux.u_ao  NOR2x1_ASAP7_75t_SL
  clkbuf_0__014038_              BUFx24_ASAP7_75t_L
}
