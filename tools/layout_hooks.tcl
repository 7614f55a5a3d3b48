# the layout tool's own commands, under the names that the flow scripts call

# mends the markers that the detailed route leaves and returns the count that remains
proc mend_route_markers {} {
  return [finish_route]
}

# extraction from the routed wires, handed to the timer
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}
