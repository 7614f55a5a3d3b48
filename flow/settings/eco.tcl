# hold on the extracted layout, in ps
# Sign-off's hold slack at FF read 2 to 4 ps below the flow's extracted figure on run 12
# (SRAM data and address inputs).
set eco_hold_margin 8

# threshold flavour of the tree's leaf buffers
# Release 1.3's first layout (run 38) drew 35.124 mW against its 35.10 mW goal, 45 uW more
# in its clock tree than release 1.2 after the placement had changed it; the tree leaked
# 62 uW, nearly all in slvt buffers, and core_clk's insertion had 15.7 ps to spare at SS.
# All 771 leaves in lvt took the power to 34.986 mW and core_clk's insertion to 356.1 ps (run 41).
set eco_leaf_flavour L
set eco_leaf_delay_added 25

# The repair's synchronizer stages of release 1.4 run on the ungated core_clk (about 190 uW),
# and its tree left only 53 of 515 leaves 25 ps before the latest sink, against 229 on run 43.
# The latest sink may rise by this much, in ps, which keeps core_clk's insertion at SS (331.1 ps
# on run 44) under 345 ps.
set eco_leaf_latest_rise 12
set eco_port_hold_margin 8

# Masters swapped on the routed layout, instance and master. The cells on the pll_a path to
# the root test mux are chosen so that the phase there stays within 0.5 ps of half the period
# at SS, TT and FF, in both the early and the late arrivals, on the routed wires. Release 1.2's
# masters left 473.00 ps at SS on back-end run 37, and a timer search over combinations of six
# masters on its wires chose these, at 473.29 ps at the worst corner: the slvt pin buffer and
# switch gate that the clock stage gives, and release 1.2's NOR3x2, NOR2x1 and BUFx10 root
# buffer (release 1.3 layout record). The timer gives the switch NOR3's output the
# slowest slew of all its arcs, held test_mode's among them, so the buffer that the repair puts
# on test_mode there moves the phase too, and it keeps release 1.2's BUFx4f.
set eco_masters {
  clkbuf_0_pll_a                  BUFx16f_ASAP7_75t_SL
  u_clock_reset.u_gate_a.u_icg    ICGx2_ASAP7_75t_SL
  u_clock_reset.u_switch_or.u_or  NOR3x2_ASAP7_75t_L
  u_clock_reset.u_core_mux.u_ao   NOR2x1_ASAP7_75t_SL
  core_root_buffer                BUFx10_ASAP7_75t_R
  switch_test_mode_buffer         BUFx4f_ASAP7_75t_R
}

# Cells placed beside another on the routed layout, instance and the cell beside which it goes.
# The buffer repair left the switch's test_mode buffer 75 um from the NOR3 whose pin A it
# drives, and that wire's 89 ps slew at pin A, which the timer carries to the NOR3's output,
# took the late fall 1.3 ps past the rise at the root test mux and the low phase at SS to
# 472.19 ps (back-end run 59).
set eco_moves {
  switch_test_mode_buffer         u_clock_reset.u_switch_or.u_or
}
