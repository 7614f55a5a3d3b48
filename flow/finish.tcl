source [file join [file dirname [info script]] modes.tcl]
stage_settings cts finish

read_db $::env(FLOW_INPUT_DB)
set_wire_values
read_modes
define_scenes
read_modes_after_tree

global_connect
check_placement -verbose
check_supplies

set out $::env(FLOW_OUT)
detailed_route -check_only -output_drc [file join $out final_drc.rpt]
puts "antenna faults: [check_antennas -report_file [file join $out antenna.rpt]]"
report_design_area
report_flavours final

# the database and DEF before extraction, which drops the router's patches
write_stage final
write_verilog [file join $out final.v]

extract_for_timing $extraction_rules
report_scenes final
report_clocks final
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $out final.limits.rpt]

# the trees of the constant inputs, which case analysis hides from the report above
release_constant_ports
report_check_types -max_slew -max_capacitance -violators > [file join $out final.constant_trees.limits.rpt]
