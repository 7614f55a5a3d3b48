# libraries and wire values, common to every stage
source $::env(FLOW_SETTINGS)
proc stage_settings {args} {
  foreach name $args {
    uplevel #0 [list source [file join [file dirname $::env(FLOW_SETTINGS)] settings $name.tcl]]
  }
}
set_thread_count $::env(FLOW_THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
set_dont_use $layout_dont_use

proc set_wire_values {} {
  source [file join $::kit_dir setRC.tcl]
  # the kit gives the power layers no resistance, which stops any drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc write_stage {name} {
  set out $::env(FLOW_OUT)
  write_db [file join $out $name.odb]
  write_def [file join $out $name.def]
}

source [file join [file dirname [info script]] checks.tcl]
source $::env(FLOW_HOOKS)
