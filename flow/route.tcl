source [file join [file dirname [info script]] modes.tcl]
stage_settings cts route finish

read_db $::env(FLOW_INPUT_DB)
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer
read_modes
define_scenes
read_modes_after_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set out $::env(FLOW_OUT)
global_route -congestion_report_file [file join $out congestion.rpt]
estimate_parasitics -global_routing
report_scenes global
write_stage global_route

# repair on global routes
global_route -start_incremental
repair_design
repair_timing_to_margin -setup_margin $setup_margin -hold_margin $hold_margin

# Hold buffers far from their loads break the slew limit once wired, so the limits are
# repaired again behind hold, with a margin for extraction. The trees of the constant
# inputs take part, with their case analysis lifted.
release_constant_ports
puts "constant trees: [keep_constant_trees 0] cells released"
repair_design -slew_margin $slew_margin
read_modes_after_tree
puts "constant trees: [keep_constant_trees 1] cells kept"

# input ports
hold_input_ports $port_hold_margin $port_hold_rounds
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
report_scenes repaired
report_clocks repaired
report_flavours repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $out repaired.limits.rpt]
write_stage global_repaired

puts "antenna faults on global routes: [check_antennas -report_file [file join $out antenna_global.rpt]]"

# fillers and decaps before the detailed route, so that it routes around them
filler_placement $filler_masters
global_connect
check_placement

detailed_route -output_drc [file join $out route_drc.rpt] -droute_end_iter $route_end_iteration
# markers that the route leaves beside macro pins are mended on the routed design
set violations [mend_route_markers]
puts "router violations after the route: $violations"
if {$violations > 0} {
  error "$violations router violations remain"
}
puts "antenna faults after detailed route: [check_antennas -report_file [file join $out antenna.rpt]]"
write_stage routed
