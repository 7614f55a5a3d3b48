source [file join [file dirname [info script]] load.tcl]
stage_settings timing

read_db $::env(FLOW_INPUT_DB)
set_wire_values
set mode $::env(FLOW_MODE)
read_constraints $::env(FLOW_SDC)

# slow corner with on-chip variation
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
# the macros have a typical view only
foreach master $macro_masters {
  set_timing_derate -cell_delay -early [expr {1.0 - $macro_derate}] [get_lib_cells */$master]
  set_timing_derate -cell_delay -late [expr {1.0 + $macro_derate}] [get_lib_cells */$master]
}
# clocks stay ideal and wires are estimated from placement, since no tree is built yet
estimate_parasitics -placement

set out $::env(FLOW_OUT)
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set failing [sta::endpoint_violation_count max]
set unconstrained [unconstrained_endpoints]
set unconstrained_file [open [file join $out $mode.unconstrained.rpt] w]
puts $unconstrained_file [join $unconstrained "\n"]
close $unconstrained_file

report_checks -path_delay max -format summary -group_path_count 40 -sort_by_slack > [file join $out $mode.summary.rpt]
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1 -group_path_count 5 -sort_by_slack > [file join $out $mode.paths.rpt]
report_checks -path_delay min -format summary -group_path_count 20 -sort_by_slack > [file join $out $mode.hold.rpt]
report_clock_properties > [file join $out $mode.clocks.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $out $mode.limits.rpt]

set summary [open [file join $out $mode.txt] w]
puts $summary [format "%-8s setup_wns %7.1f ps  setup_tns %9.1f ps  failing %5d  hold_wns %6.1f ps  hold_tns %8.1f ps  unconstrained %d" \
  $mode $setup_wns $setup_tns $failing $hold_wns $hold_tns [llength $unconstrained]]
close $summary
