# the layout tool's own commands, under the names that the flow scripts call

# mends the markers that the detailed route leaves and returns the count that remains
proc mend_route_markers {} {
  return [finish_route]
}

# extraction from the routed wires, handed to the timer
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Repair to the margins, and no further: without -hold_missed_only the repair also pads ends
# that already meet the hold margin, which on release 1.2 took 2,910 hold cells
proc repair_timing_to_margin {args} {
  repair_timing {*}$args -hold_missed_only
}
