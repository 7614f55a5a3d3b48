# global route capacity kept back on every signal layer, as the kit's own flow does
set route_adjustment 0.25

# repair on global routes, in ps, and the share of each slew limit kept in hand
# From global routes to the extracted layout of run 12, the hold slack of the repaired
# endpoints moved by a mean of -4 to +4 ps in every class, with 5% of them losing more than
# 3 ps (scan, functional) to 15 ps (SRAM inputs). The margin covers the common case, and
# the endpoints that lose more are repaired on the extracted layout in the eco stage.
set setup_margin 5
set hold_margin 10
set slew_margin 20

# input ports: hold margin on global routes against sign-off's reference register, and the
# setup slack a hold cell may take, in ps
set port_hold_margin 15
set port_setup_kept 100
set port_hold_cell HB2xp67_ASAP7_75t_R
set port_hold_rounds 6

# the clocks of each mode's port budgets
set port_budget_clocks {
  func_a {core_clk axi_clk rx_clk ts_clk}
  func_b {core_clk axi_clk rx_clk ts_clk}
  shift {scan_clk}
}

set route_end_iteration 64
