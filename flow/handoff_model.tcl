# One corner and one mode a session: with two corners loaded, the fast view took the slow
# corner's clock-to-output delays.
source $::env(FLOW_SETTINGS)
source [file join [file dirname $::env(FLOW_SETTINGS)] settings handoff.tcl]
set_thread_count $::env(FLOW_THREADS)
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set out $::env(FLOW_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT_DB)

# The mode's hand-off constraints are read without their driving cells, because
# write_timing_model counts the clock port's driver into every arc.
set channel [open $::env(FLOW_SDC)]
set lines [split [read -nonewline $channel] \n]
close $channel
set sdc [file join $::env(FLOW_WORK) $mode.$corner.sdc]
set channel [open $sdc w]
puts $channel [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] \n]
close $channel
read_sdc $sdc
read_spef $::env(FLOW_SPEF)

set view [file join $out $design_top.$mode.$corner.lib]
write_timing_model -library_name ${design_top}_${mode}_$corner -cell_name $design_top $view

# ports with a data path to or from a line bank or a store bank
set banks [concat [get_cells -filter "ref_name == $line_bank_master"] [get_cells -filter "ref_name == $store_bank_master"]]
set bank_inputs [lmap pin [get_pins -of_objects $banks -filter "direction == input"] {
  if {[get_property $pin is_clock]} continue
  set pin
}]
set bank_ports {}
foreach pin [concat [get_fanin -to $bank_inputs -startpoints_only] \
    [get_fanout -from [get_pins -of_objects $banks -filter "direction == output"] -endpoints_only]] {
  if {[get_property $pin is_port]} {
    lappend bank_ports [get_full_name $pin]
  }
}
set bank_ports [lsort -unique $bank_ports]
if {[llength $bank_ports] > 0} {
  set reached [list "   The arcs of these ports reach a bank and rest on that view:" "   [join $bank_ports {, }]."]
} else {
  set reached [list "   No port arc of this view reaches a bank, since every bank pin meets registers" \
    "   only, so no arc here rests on that view."]
}
puts "view: [llength $bank_ports] port(s) reach a bank"

# header: the hand-off's stamp and the banks' typical-only view
set note [concat [list \
  "/* $handoff_stamp" \
  "   Block $design_top in mode $mode at the $corner corner, from the routed layout and its" \
  "   extracted parasitics. The line banks ($line_bank_master) and store banks" \
  "   ($store_bank_master) have a typical-only Liberty view, which every corner reads."] \
  $reached [list \
  "   Setup and hold arcs carry the block's derates, delay arcs do not, and clock" \
  "   uncertainty is left out. */"]]
set channel [open $view]
set lines [split [read -nonewline $channel] \n]
close $channel
if {[string match *generated-by* [lindex $lines 0]]} {
  set lines [lrange $lines 1 end]
}
set channel [open $view w]
puts $channel [join [concat $note $lines] \n]
close $channel
