# gatesyn synth.tcl SETTINGS OUT_DIR THREADS SDC RTL..
lassign $argv settings out_dir threads sdc_file
set rtl_files [lrange $argv 4 end]
source $settings
source [file join [file dirname $settings] settings synth.tcl]

set_thread_count $threads
read_liberty {*}$slow_libs
set_dont_use $synth_dont_use

read_rtl -top $design_top {*}$rtl_files

# registers pair one to one with the source, as the rtl check and the scan swap expect
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file
synthesize -stages [file join $out_dir stages]

report_results > [file join $out_dir results.rpt]
report_cell_usage > [file join $out_dir cell_usage.rpt]
report_design_area > [file join $out_dir area.rpt]
report_checks -path_count 20 -format end > [file join $out_dir worst_paths.rpt]
write_register_record [file join $out_dir registers.tsv]
write_netlist [file join $out_dir $design_top.v]
