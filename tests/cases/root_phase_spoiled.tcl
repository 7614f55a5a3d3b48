# the root test mux given a rise delay of 300 ps, which shortens the high phase of either
# PLL clock below the limit
set root [lindex [get_property [get_clocks core_clk] sources] 0]
set inputs [get_pins -of_objects [$root instance] -filter "direction == input"]
set_assigned_delay -cell -rise -from $inputs -to $root 300
puts "spoiled: rise of [get_full_name $root] set to 300 ps"
