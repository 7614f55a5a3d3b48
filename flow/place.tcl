source [file join [file dirname [info script]] load.tcl]
stage_settings place scan

read_db $::env(FLOW_INPUT_DB)
set_wire_values
read_constraints $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -density $place_density -routability_driven -timing_driven
check_endpoints
write_stage global_place

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
report_design_area

# the stitch's latches, the spares and the repair's buffers join the supplies here
global_connect
check_supplies

write_stage placed
write_verilog [file join $::env(FLOW_OUT) placed.v]
