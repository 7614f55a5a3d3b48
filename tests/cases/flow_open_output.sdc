# the trigger outputs lose their output delay
unset_output_delay -clock ts_clk [get_ports fsync*]
