# pll clocks
create_clock -name pll_a -period 947 [get_ports pll_a]
create_clock -name pll_b -period 1347 [get_ports pll_b]
set_clock_uncertainty -setup 28.5 [get_clocks pll_a]
set_clock_uncertainty -setup 40.5 [get_clocks pll_b]
set_clock_uncertainty -hold 8 [get_clocks {pll_a pll_b}]

# pll_a and pll_b
# the plls are asynchronous, and each side of the switch sees the other's gate enable through a synchronizer.
# paths both ways are bounded to the pll_a period without clock latency, and have no hold check.
set_max_delay 947 -ignore_clock_latency -from [get_clocks pll_a] -to [get_clocks pll_b]
set_max_delay 947 -ignore_clock_latency -from [get_clocks pll_b] -to [get_clocks pll_a]
set_false_path -hold -from [get_clocks pll_a] -to [get_clocks pll_b]
set_false_path -hold -from [get_clocks pll_b] -to [get_clocks pll_a]
