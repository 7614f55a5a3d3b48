# a late branch in each domain: the clock net of the register behind isp_tvalid (core_clk)
# and of the one behind axi_rvalid (axi_clk) is given 400 ps, which must break both the
# insertion and the skew limits of each domain
foreach port {isp_tvalid axi_rvalid} {
  foreach cell [get_fanin -to [get_ports $port] -flat -only_cells -startpoints_only] {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
    if {[llength $clock_pin] == 1} {
      set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
      set_assigned_delay -net -from $driver -to $clock_pin 400
      puts "spoiled: 400 ps into [get_full_name $clock_pin]"
      break
    }
  }
}
