source [file join [file dirname [info script]] modes.tcl]
stage_settings cts route finish eco

read_db $::env(FLOW_INPUT_DB)
set block [ord::get_db_block]
set out $::env(FLOW_OUT)

# master swaps on the routed layout
# A master of another size must be no wider and keep the row height, so that the cell stays
# legal where it stands; the wires of its nets are then routed again.
set rerouted {}
foreach {name master_name} $eco_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set old [$inst getMaster]
  set new [[ord::get_db] findMaster $master_name]
  if {$new eq "NULL"} {
    error "eco: no master $master_name"
  }
  foreach mterm [$old getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$new findMTerm [$mterm getName]] eq "NULL"} {
      error "eco: $master_name has no pin [$mterm getName]"
    }
  }
  if {[$new getHeight] != [$old getHeight] || [$new getWidth] > [$old getWidth]} {
    error "eco: $master_name does not fit where $name stands"
  }
  set resized [expr {[$new getWidth] != [$old getWidth]}]
  $inst swapMaster $new
  if {$resized} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  puts "eco: $name [$old getName] -> $master_name[expr {$resized ? ", its nets routed again" : ""}]"
}
puts "eco: [expr {[llength $eco_masters] / 2}] masters swapped, [dict size $rerouted] nets to route again"

if {[dict size $rerouted] > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  filler_placement $filler_masters
  global_connect
  detailed_route -output_drc [file join $out eco_drc.rpt] -droute_end_iter $route_end_iteration
  set violations [mend_route_markers]
  puts "router violations after the eco: $violations"
  if {$violations > 0} {
    error "$violations router violations remain"
  }
  puts "antenna faults after the eco: [check_antennas -report_file [file join $out antenna.rpt]]"
}

check_placement
write_stage eco
