# Hold cells of a layout by path class, and the hold slack of their endpoints in each mode.
# On the layout that holds the cells (CENSUS_CELLS unset) each hold cell is classed by the
# endpoint it feeds and the source behind it, and cells.tsv is written. On an earlier or
# later database, CENSUS_CELLS names that file and only the endpoints' slack is taken.
source [file join [file dirname [info script]] .. flow modes.tcl]
source [file join [file dirname [info script]] .. flow scan.tcl]
stage_settings cts route finish

read_db $::env(CENSUS_DB)
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer
read_modes
foreach mode $modes {
  foreach corner $::env(CENSUS_CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
  }
}
read_modes_after_tree
set scene_of {}
foreach mode $modes {
  if {"fast" in $::env(CENSUS_CORNERS)} {
    dict set scene_of $mode ${mode}_fast
  }
}

switch $::env(CENSUS_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    global_route
    estimate_parasitics -global_routing
  }
  extracted {
    extract_for_timing $extraction_rules
  }
  default {
    error "unknown parasitics $::env(CENSUS_PARASITICS)"
  }
}

set block [ord::get_db_block]
set out $::env(CENSUS_OUT)
file mkdir $out

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_hold_cell {inst} {
  regexp {^(port_)?hold[0-9_]*$} [$inst getName]
}

# endpoints below a net, through buffers and inverters
proc endpoints_below {net depth} {
  set found {}
  if {$depth > 32} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[endpoints_below [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

# the source above a pin, through buffers and inverters: an instance or a port name
proc source_above {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set port [input_port_of $net]
    if {$port ne ""} {
      return port:$port
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

proc clock_leaf {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return ""
  }
  return [[$pin getNet] getName]
}

proc endpoint_class {endpoint source} {
  if {[string match port:* $source]} {
    return input_port
  }
  if {[string match *dbBTerm* $endpoint]} {
    return output_port
  }
  set inst [$endpoint getInst]
  set master [[$inst getMaster] getName]
  set pin [[$endpoint getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return sram_input
  }
  set scan_note [odb::dbStringProperty_find $inst scan_flop]
  set capture ""
  if {[string match SDFH* $master] && $pin eq "SI"} {
    set capture $inst
  } elseif {$scan_note ne "NULL" && $pin eq "A1"} {
    set capture [[ord::get_db_block] findInst [$scan_note getValue]]
  } elseif {[string match DLL* $master]} {
    return scan_lockup
  }
  if {$capture eq ""} {
    return functional
  }
  if {$source eq "" || [$source findITerm CLK] eq "NULL"} {
    return scan_other
  }
  if {$capture ne ""} {
    if {[string match DLL* [[$source getMaster] getName]]} {
      return scan_lockup
    }
    if {[clock_root $source] ne [clock_root $capture]} {
      return scan_across_trees
    }
    if {[clock_leaf $source] eq [clock_leaf $capture]} {
      return scan_one_leaf
    }
    return scan_one_tree
  }
}

# a port, a macro pin or a register's data pin, where a hold check ends
proc is_sequential_pin {endpoint} {
  if {[string match *dbBTerm* $endpoint]} {
    return 1
  }
  set inst [$endpoint getInst]
  expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"}
}

# the endpoints of the shortest paths through a cell's output in each mode at FF, for a cell
# that feeds logic rather than a register
proc timed_endpoints {inst} {
  set found {}
  set pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"]
  foreach mode $::modes {
    if {![dict exists $::scene_of $mode]} {
      continue
    }
    foreach path [find_timing_paths -path_delay min -scenes [dict get $::scene_of $mode] -through $pin \
      -group_path_count 1 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      lassign [sta::sta_to_db_pin $end] iterm bterm
      if {$iterm ne "NULL" && $iterm ne ""} {
        lappend found $iterm
      } elseif {$bterm ne "NULL" && $bterm ne ""} {
        lappend found $bterm
      }
    }
  }
  return $found
}

proc endpoint_name {endpoint} {
  if {[string match *dbBTerm* $endpoint]} {
    return [$endpoint getName]
  }
  return [[$endpoint getInst] getName]/[[$endpoint getMTerm] getName]
}

# classes of the hold cells
set endpoints {}
if {![info exists ::env(CENSUS_CELLS)]} {
  set table [open [file join $out cells.tsv] w]
  foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} {
      continue
    }
    set source [source_above [$inst findITerm A]]
    set classes {}
    set names {}
    set ends {}
    foreach endpoint [endpoints_below [[$inst findITerm Y] getNet] 0] {
      if {[is_sequential_pin $endpoint]} {
        lappend ends $endpoint
      } else {
        lappend ends {*}[timed_endpoints $inst]
      }
    }
    foreach endpoint [lsort -unique $ends] {
      set class [endpoint_class $endpoint $source]
      if {[string match *_port $class] || [string match port_hold* [$inst getName]]} {
        set class input_port
      }
      lappend classes $class
      lappend names [endpoint_name $endpoint]
    }
    set classes [lsort -unique $classes]
    set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
    set source_name [expr {$source eq "" ? "-" : ([string match port:* $source] ? $source : [$source getName])}]
    puts $table [join [list [$inst getName] [[$inst getMaster] getName] $class $source_name [join $names ,]] \t]
    foreach name $names {
      dict set endpoints $name 1
    }
  }
  close $table
} else {
  set table [open $::env(CENSUS_CELLS)]
  foreach line [split [read -nonewline $table] \n] {
    foreach name [split [lindex [split $line \t] 4] ,] {
      dict set endpoints $name 1
    }
  }
  close $table
}

# worst hold slack at each endpoint, per scene
set pins {}
dict for {name unused} $endpoints {
  if {[string first / $name] >= 0} {
    set pin [get_pins -quiet $name]
  } else {
    set pin [get_ports -quiet $name]
  }
  if {$pin ne ""} {
    lappend pins $pin
  }
}
puts "census: [dict size $endpoints] endpoints, [llength $pins] found"
set table [open [file join $out slack.tsv] w]
foreach mode $modes {
  foreach corner $::env(CENSUS_CORNERS) {
    set scene ${mode}_$corner
    set paths [find_timing_paths -path_delay min -scenes $scene -to $pins -group_path_count 1000000 \
      -endpoint_path_count 1]
    foreach path $paths {
      set pin [get_property $path endpoint]
      puts $table [format "%s\t%s\t%.2f" $scene [get_full_name $pin] [get_property $path slack]]
    }
    puts "census: $scene [llength $paths] paths"
  }
}
close $table
