# a false path to a port the design does not have
set_false_path -to [get_ports no_such_port]
