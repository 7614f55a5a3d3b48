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

# Hold buffers far from their loads break the slew limit once wired, so the limits are
# repaired again behind hold, with a margin for extraction. The trees of the constant
# inputs take part, with their case analysis lifted.
release_constant_ports
puts "constant trees: [keep_constant_trees 0] cells released"
repair_design -slew_margin $slew_margin
read_modes_after_tree
puts "constant trees: [keep_constant_trees 1] cells kept"

# input ports
# Sign-off takes the reference register of a port budget at each corner alone, the one
# nearest that corner's mean arrival, where this session takes one register for both
# corners. In shift the registers fall in two groups (the core_clk tree and the rest) with
# the mean between them, so sign-off's pick can fall on either side of it: on back-end run 9
# it stood 50 ps before this session's at the fast corner. Each mode's input endpoints are
# therefore held to the margin against the latest register at or before the fast corner's
# mean, by a hold cell in front of each short one that has setup slack to give.
set offsets {}
foreach mode $modes {
  set_mode $mode
  set scene ${mode}_fast
  set offset 0.0
  foreach clock [dict get $port_budget_clocks $mode] {
    set arrivals [dict get [::clock_arrival::sinks $clock] $scene]
    set mean [::clock_arrival::mean $arrivals]
    set before ""
    dict for {pin time} $arrivals {
      if {$time <= $mean && ($before eq "" || $time > [dict get $arrivals $before])} {
        set before $pin
      }
    }
    set chosen [lindex [at_mean_arrival $clock] 3]
    set gap [expr {[dict get $arrivals $chosen] - [dict get $arrivals $before]}]
    puts [format "%s %s: mean %.1f ps at the fast corner, reference %s at %+.1f ps from %s" $mode $clock \
      $mean [get_full_name $chosen] $gap [get_full_name $before]]
    set offset [expr {max($offset, $gap)}]
  }
  dict set offsets $mode $offset
}
set_mode [lindex $modes 0]

set budget_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $unbuffered_ports} {
    lappend budget_inputs $port
  }
}
for {set round 0} {$round < $port_hold_rounds} {incr round} {
  set short {}
  dict for {mode offset} $offsets {
    set paths [find_timing_paths -path_delay min -scenes ${mode}_fast -from $budget_inputs \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$port_hold_margin + $offset}]]
    foreach path $paths {
      set pin [get_property $path endpoint]
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup > $port_setup_kept} {
        dict set short [get_full_name $pin] $pin
      }
    }
  }
  puts "input port endpoints under $port_hold_margin ps of hold: [dict size $short]"
  if {[dict size $short] == 0} {
    break
  }
  dict for {name pin} $short {
    insert_buffer -load_pins $pin -buffer_cell $port_hold_cell -buffer_name port_hold -net_name port_hold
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
set violations [mend_route_markers]
puts "router violations after the route: $violations"
if {$violations > 0} {
  error "$violations router violations remain"
}
puts "antenna faults after detailed route: [check_antennas -report_file [file join $out antenna.rpt]]"
write_stage routed
