source [file join [file dirname [info script]] modes.tcl]
stage_settings cts route finish eco

read_db $::env(FLOW_INPUT_DB)
set block [ord::get_db_block]
set out $::env(FLOW_OUT)
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer
read_modes
define_scenes
read_modes_after_tree
set_routing_layers -signal $signal_layers -clock $clock_layers

# the pins and masters on each net, to find the nets that the repair below changes
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[[[$iterm getInst] getMaster] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# hold on the extracted layout
# Hold is repaired on global routes with a margin that covers most of the change to the
# extracted layout (hold record, census of run 12). The endpoints that the detailed route
# took below the margin here are repaired on the extracted wires, with only the new cells
# placed and the nets that they split routed again.
extract_for_timing $extraction_rules
report_scenes routed
set nets_before [net_pins $block]
remove_fillers
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
global_route -start_incremental
repair_timing -hold -setup_margin $setup_margin -hold_margin $eco_hold_margin
puts "eco: [hold_input_ports $eco_port_hold_margin $port_hold_rounds {}] port hold cells"
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
set rerouted {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set rerouted $name [$block findNet $name]
  }
}
puts "eco: [dict size $rerouted] nets changed by the hold repair"

# master swaps on the routed layout
# A master of another size must be no wider and keep the row height, so that the cell stays
# legal where it stands; the wires of its nets are then routed again.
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

dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
filler_placement $filler_masters
global_connect

if {[dict size $rerouted] > 0} {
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
