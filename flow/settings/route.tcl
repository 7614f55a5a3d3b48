# global route capacity kept back on every signal layer, as the kit's own flow does
set route_adjustment 0.25

# repair on global routes, in ps, and the share of each slew limit kept in hand
# Hold at the fast corner lost 16 to 19 ps from global routes to the extracted layout, so
# it is repaired to 30 ps here.
set setup_margin 5
set hold_margin 30
set slew_margin 20

# input ports: hold margin on global routes against sign-off's reference register, and the
# setup slack a hold cell may take, in ps
set port_hold_margin 40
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
