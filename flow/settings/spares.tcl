# spare cells for metal-only changes (specification, Spare cells)

# every group: kind, master and count
set spare_kinds {
  nand2       NAND2x1_ASAP7_75t_R      2
  nor2        NOR2x1_ASAP7_75t_R       2
  inv         INVx2_ASAP7_75t_R        2
  buf         BUFx4f_ASAP7_75t_R       1
  aoi21       AOI21x1_ASAP7_75t_R      1
  oai21       OAI21x1_ASAP7_75t_R      1
  mux2        AO22x1_ASAP7_75t_R       1
  xor2        XOR2x1_ASAP7_75t_R       1
  flop        SDFHx1_ASAP7_75t_R       2
  reset_flop  DFFASRHQNx1_ASAP7_75t_R  1
  tie_low     TIELOx1_ASAP7_75t_R      1
  tie_high    TIEHIx1_ASAP7_75t_R      1
}

# inputs that the tie-high cell holds: the reset flop's set and reset stay inactive
set spare_high_pins {SETN RESETN}

# groups by unit, placed on the unit's registers in proportion to its logic
set spare_units {
  lanes          {^g_cam\[}              17
  triggers       {^g_trig\[}             7
  register_file  {^u_axi_regs\.}         7
  servo          {^u_genlock_servo\.}    6
  merger         {^u_row_merger\.}       3
  store          {^u_embedded_store\.}   2
  time_base      {^u_ts_bridge\.}        1
  clock_switch   {^u_clock_reset\.}      1
}

# groups that go to the register farthest from every group, one at a time
set spare_reach_groups 14

# largest distance from a register to the nearest group, in um (Manhattan)
set spare_distance_max 30.0

# no group in this square at the southwest core corner, where the clock stage packs the
# clock switch and the root test muxes next to the pll pins, in um; the switch's registers
# (switch_patterns) count as standing at the corner
set spare_root_clearance 20.0

# rounds of the clustering
set spare_rounds 15

# rounds that move every centre to the middle of its nearest registers
set spare_spread_rounds 8
