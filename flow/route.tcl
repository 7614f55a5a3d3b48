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
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
# hold buffers far from their loads break the slew limit once wired, so the limits are
# repaired again behind hold, with a margin for extraction
repair_design -slew_margin $slew_margin

# input ports
# Sign-off picks the reference register of a port budget at each corner alone, where this
# session picks one for all, and read port hold 13 ps worse than here. The endpoints of the
# inputs are therefore held to a wider margin, by a hold cell in front of each short one
# that has setup slack to give.
for {set round 0} {$round < $port_hold_rounds} {incr round} {
  set short {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $unbuffered_ports} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only] {
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold ne "" && $setup ne "" && $hold < $port_hold_margin && $setup > $port_setup_kept} {
        dict set short [get_full_name $pin] $pin
      }
    }
  }
  puts "input port endpoints under $port_hold_margin ps of hold: [dict size $short]"
  if {[dict size $short] == 0} {
    break
  }
  dict for {name pin} $short {
    insert_buffer -load_pins $pin -buffer_cell $port_hold_cell -buffer_name port_hold
  }
  estimate_parasitics -global_routing
}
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
set violations [finish_route]
puts "router violations after the route: $violations"
if {$violations > 0} {
  error "$violations router violations remain"
}
puts "antenna faults after detailed route: [check_antennas -report_file [file join $out antenna.rpt]]"
write_stage routed
