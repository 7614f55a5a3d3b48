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
remove_fillers
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
global_route -start_incremental

# master swaps on the routed layout
# They come ahead of the hold repair, which then times the new masters. A master of the same
# footprint keeps its place and its wires. One of another width or with other pin shapes is
# placed again with the hold cells, and the wires of its nets are routed again.
# The core tree's root buffer takes its name from a synthesized net, so the settings name it
# by its place: the tree buffer on the root test mux output.
proc root_buffer {block} {
  set net [[[$block findInst u_clock_reset.u_core_mux.u_ao] findITerm Y] getNet]
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_0_* [[$iterm getInst] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} {
    error "eco: the root test mux drives [llength $buffers] tree root buffers"
  }
  return [lindex $buffers 0]
}

# The buffer that the repair put on test_mode ahead of the switch NOR3 takes its name from
# the repair, so the settings name it by its place too: the driver of the NOR3's test_mode pin.
# The timer gives the NOR3's output the slowest slew of all its arcs, test_mode's among them
# though it is held, so that buffer's strength moves the phase at the root.
proc test_mode_buffer {block} {
  set iterm [[$block findInst u_clock_reset.u_switch_or.u_or] findITerm A]
  set net [$iterm getNet]
  if {$net eq "NULL" || ![string match -nocase *test_mode* [[test_mode_source $net] getName]]} {
    error "eco: the switch NOR3's pin A is not on test_mode"
  }
  set drivers {}
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      lappend drivers [$driver getInst]
    }
  }
  if {[llength $drivers] != 1 || ![regexp {^(BUF|HB)} [[[lindex $drivers 0] getMaster] getName]]} {
    error "eco: test_mode at the switch NOR3 has no buffer of its own to size"
  }
  return [lindex $drivers 0]
}

# the port or the net at the start of a chain of buffers and inverter pairs
proc test_mode_source {net} {
  set inverted 0
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return $net
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$inverted} {
    return $net
  }
  return [lindex [$net getBTerms] 0]
}

set swapped_nets {}
foreach {name master_name} $eco_masters {
  if {$name eq "core_root_buffer"} {
    set inst [root_buffer $block]
  } elseif {$name eq "switch_test_mode_buffer"} {
    set inst [test_mode_buffer $block]
  } else {
    set inst [$block findInst $name]
  }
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
  if {[$new getHeight] != [$old getHeight]} {
    error "eco: $master_name is not one row high"
  }
  set resized [expr {[$new getWidth] != [$old getWidth]}]
  foreach mterm [$old getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set old_box [$mterm getBBox]
      set new_box [[$new findMTerm [$mterm getName]] getBBox]
      foreach side {xMin yMin xMax yMax} {
        if {[$old_box $side] != [$new_box $side]} {
          set resized 1
        }
      }
    }
  }
  set kept_untouched [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $new
  $inst setDoNotTouch $kept_untouched
  if {$resized} {
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set swapped_nets [$net getName] $net
      }
    }
  }
  puts "eco: [$inst getName] [$old getName] -> $master_name[expr {$resized ? ", placed and routed again" : ""}]"
}

# Cells moved beside another on the routed layout, as in eco_moves: placed at that cell's
# origin, legalized with the hold cells, and their nets routed again.
foreach {name beside} $eco_moves {
  if {$name eq "switch_test_mode_buffer"} {
    set inst [test_mode_buffer $block]
  } else {
    set inst [$block findInst $name]
  }
  set target [$block findInst $beside]
  if {$inst eq "NULL" || $target eq "NULL"} {
    error "eco: no instance $name or $beside to move"
  }
  set from [$inst getLocation]
  set to [$target getLocation]
  $inst setPlacementStatus PLACED
  $inst setLocation [lindex $to 0] [lindex $to 1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set swapped_nets [$net getName] $net
    }
  }
  puts "eco: [$inst getName] moved from $from to beside $beside at $to, placed and routed again"
}

# Leaf buffers of the tree in lvt, of the same footprint, so that their wires stay. They
# draw less than the slvt ones, but each adds up to eco_leaf_delay_added to the sinks below
# it. A leaf that drives no other buffer takes lvt only where the latest late arrival at SS
# among its sinks, through any gates below it, lies that much before the latest sink of its
# clock and eco_leaf_latest_rise more, so that no sink comes later than that.
proc sink_arrival {pin} {
  with_output_to_variable text {report_arrival -scene func_a_slow -digits 3 [get_pins $pin]}
  foreach clock {core_clk axi_clk} {
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      return [list $clock $late]
    }
  }
  return {}
}

# the clock pins below a net, through gates, and whether a buffer lies on the way
proc clock_sinks {net} {
  set pins {}
  set buffered 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master_name]} {
      set buffered 1
    } elseif {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [clock_sinks [[$inst findITerm GCLK] getNet]] below below_buffered
      set pins [concat $pins $below]
      set buffered [expr {$buffered || $below_buffered}]
    } else {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  list $pins $buffered
}

set candidates {}
set latest {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || ![string match *_SL [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_sinks [[$inst findITerm Y] getNet]] pins buffered
  set leaf_clock ""
  set leaf_latest -1
  foreach pin $pins {
    set arrival [sink_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    lassign $arrival clock late
    set leaf_clock $clock
    set leaf_latest [expr {max($leaf_latest, $late)}]
    if {![dict exists $latest $clock] || $late > [dict get $latest $clock]} {
      dict set latest $clock $late
    }
  }
  if {$leaf_clock ne "" && !$buffered} {
    lappend candidates [list $inst $leaf_clock $leaf_latest]
  }
}
set leaves 0
foreach entry $candidates {
  lassign $entry inst clock late
  if {$late + $eco_leaf_delay_added <= [dict get $latest $clock] + $eco_leaf_latest_rise} {
    regsub {_SL$} [[$inst getMaster] getName] "_$eco_leaf_flavour" leaf_name
    $inst swapMaster [[ord::get_db] findMaster $leaf_name]
    incr leaves
  }
}
puts "eco: $leaves of [llength $candidates] last leaf buffers of core_clk and axi_clk to $eco_leaf_flavour,\
  latest sinks at [dict map {clock late} $latest {format %.1f $late}] ps"

set nets_before [net_pins $block]

repair_timing_to_margin -hold -setup_margin $setup_margin -hold_margin $eco_hold_margin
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

dict for {name net} $swapped_nets {
  dict set rerouted $name $net
}
puts "eco: [dict size $rerouted] nets to route again"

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
