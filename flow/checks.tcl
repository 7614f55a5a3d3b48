# stops the flow on constraints, macros and supplies that sign-off would refuse

proc read_constraints {sdc_file} {
  utl::redirectStringBegin
  read_sdc $sdc_file
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  set unmatched [regexp -all -line -- {not found\.$|does nothing} $log]
  if {$unmatched > 0} {
    error "[file tail $sdc_file]: $unmatched constraint(s) match nothing"
  }
}

# The timer's list of unconstrained endpoints also holds ports that carry a forwarded
# clock and pins timed by a delay bound alone. Both are left out. Scan inputs left open
# by the swap wait for the stitch.
proc unconstrained_endpoints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set log [utl::redirectStringEnd]
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  foreach line [split $log "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
      continue
    }
    if {[string match */SI $endpoint]} {
      set iterm [$block findITerm $endpoint]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        continue
      }
    }
    if {[lsearch -exact $clock_ports $endpoint] >= 0} {
      continue
    }
    set pins [get_pins -quiet $endpoint]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $endpoint]
    }
    if {[llength [find_timing_paths -to $pins -path_delay max]] > 0} {
      continue
    }
    lappend found $endpoint
  }
  return $found
}

proc check_endpoints {} {
  set faults [unconstrained_endpoints]
  if {[llength $faults] > 0} {
    error "[llength $faults] unconstrained endpoint(s):\n  [join $faults "\n  "]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [macro_instances]
  set faults {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "illegal macro placement:\n  [join $faults "\n  "]"
  }
}

proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] unconnected supply pin(s), such as [lrange $faults 0 4]"
  }
  foreach net [list $::supply_power $::supply_ground] {
    check_power_grid -net $net
  }
}

# Each stretch of a followpin rail on the strap-via layer must reach a via up to the straps
# within max_um of each of its ends. A rail that a macro's keep-out cuts off from the straps
# above it is fed only along the thin rail, and the cells at its far end see the drop of the
# whole stretch.
proc check_rail_feeds {rail_layer max_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set faults {}
  set worst 0.0
  set rail_count 0
  foreach net_name [list $::supply_power $::supply_ground] {
    set net [$block findNet $net_name]
    set rails {}
    set feeds [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getBottomLayer] getName] eq $rail_layer} {
            lassign [$box getViaXY] x y
            dict lappend feeds $y $x
          }
        } elseif {[$box getWireShapeType] eq "FOLLOWPIN" && [[$box getTechLayer] getName] eq $rail_layer} {
          lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
        }
      }
    }
    foreach rail $rails {
      lassign $rail y x_min x_max
      incr rail_count
      set xs {}
      if {[dict exists $feeds $y]} {
        foreach x [dict get $feeds $y] {
          if {$x >= $x_min && $x <= $x_max} {
            lappend xs $x
          }
        }
      }
      if {[llength $xs] == 0} {
        set reach [expr {double($x_max - $x_min) / $dbu}]
      } else {
        set xs [lsort -integer $xs]
        set reach [expr {double(max([lindex $xs 0] - $x_min, $x_max - [lindex $xs end])) / $dbu}]
      }
      set worst [expr {max($worst, $reach)}]
      if {$reach > $max_um} {
        lappend faults [format "%s at y = %.3f um: %.1f um" $net_name [expr {double($y) / $dbu}] $reach]
      }
    }
  }
  if {$rail_count == 0} {
    error "no followpin rails on $rail_layer"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] rail end(s) farther than $max_um um from a strap via, such as [lrange $faults 0 2]"
  }
  puts [format "rail feeds: %d rails on %s, each end within %.1f um of a strap via (at most %.1f)" \
    $rail_count $rail_layer $worst $max_um]
}

proc macro_instances {{master_name *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_name [$master getName]]} {
      lappend found $inst
    }
  }
  return $found
}
