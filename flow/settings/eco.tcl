# hold on the extracted layout, in ps
# Sign-off's hold slack at FF read 2 to 4 ps below the flow's extracted figure on run 12
# (SRAM data and address inputs).
set eco_hold_margin 8
set eco_port_hold_margin 8

# Masters swapped on the routed layout, instance and master. The five cells on the pll_a path
# to the root test mux are chosen so that the phase there stays within 0.5 ps of half the
# period at SS, TT and FF, in both the early and the late arrivals, on the routed wires. On
# release 1.2's layout release 1.1's masters cost 23 ps of core_clk insertion, and a timer
# search over 1,050 combinations on run 30 gave these, at 473.14 ps and 334.7 ps; the
# stronger root buffer of run 27 left 472.98 ps at FF there (release 1.2 layout record).
# The timer gives the switch NOR3's output the slowest slew of all its arcs, held test_mode's
# among them, so the buffer that the repair puts on test_mode there moves the phase too: on
# run 32 an HB1xp67 there left 472.13 ps at SS, and the same wires timed with a BUFx4f in its
# place gave 473.24 ps or more at SS, TT and FF (release 1.2 layout record).
set eco_masters {
  clkbuf_0_pll_a                  BUFx16f_ASAP7_75t_L
  u_clock_reset.u_gate_a.u_icg    ICGx2_ASAP7_75t_L
  u_clock_reset.u_switch_or.u_or  NOR3x2_ASAP7_75t_L
  u_clock_reset.u_core_mux.u_ao   NOR2x1_ASAP7_75t_SL
  core_root_buffer                BUFx10_ASAP7_75t_R
  switch_test_mode_buffer         BUFx4f_ASAP7_75t_R
}
