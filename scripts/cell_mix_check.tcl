source [file join [file dirname [info script]] layout_read.tcl]
foreach stage {floorplan scan place} {
  source [file join [file dirname $::env(CHECK_SETTINGS)] settings $stage.tcl]
}
spoil
set dbu [$block getDbUnitsPerMicron]

# threshold flavours of the logic cells, with taps, fill and decaps left out
set counts [dict create RVT 0 LVT 0 SLVT 0]
set flavour_of [dict create]
dict for {vt suffix} $vt_suffix {
  dict set flavour_of $suffix $vt
}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> suffix] && [dict exists $flavour_of $suffix]} {
    dict incr counts [dict get $flavour_of $suffix]
  } else {
    lappend unknown [$master getName]
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {$cells > 0 ? double([dict get $counts SLVT]) / $cells : 1.0}]
set unknown_text ""
if {[llength $unknown] > 0} {
  set unknown_text ", [llength $unknown] of no known flavour ([join [lrange [lsort -unique $unknown] 0 4] {, }])"
}
judge slvt_share [expr {$cells > 0 && [llength $unknown] == 0 && $share <= $slvt_share_max}] \
  [format "%d of %d logic cells SLVT, %.1f%% (at most %.0f%%), LVT %d, RVT %d%s" \
    [dict get $counts SLVT] $cells [expr {100 * $share}] [expr {100 * $slvt_share_max}] \
    [dict get $counts LVT] [dict get $counts RVT] $unknown_text]

# utilization against the outline, with fill and decaps left out
set core [$block getCoreArea]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set aspect [expr {$width / $height}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set utilization [expr {$used / ($width * $height)}]
set outline_ok [expr {abs($aspect - $core_aspect) <= 0.05}]
set utilization_ok [expr {$utilization >= $core_utilization - 0.01 && $utilization <= $placed_utilization_max}]
judge utilization [expr {$outline_ok && $utilization_ok}] \
  [format "%.1f%% of the %.1f x %.1f um core (from %.0f%% at the start, at most %.0f%%), %.2f to 1 east-west (about %.2f)" \
    [expr {100 * $utilization}] $width $height [expr {100 * $core_utilization}] \
    [expr {100 * $placed_utilization_max}] $aspect $core_aspect]

# spare cells, counted as cells above
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    incr spare_count
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
puts [format "note: %d spare cells (%.1f um2) are counted in slvt_share and utilization" $spare_count $spare_area]

# scan chains, from scan_in[i] through the scan flops' SI and output and the lockup
# latches to scan_out[i]
set repeaters {}
foreach cell [get_lib_cells *] {
  if {[$cell is_buffer] || [$cell is_inverter]} {
    lappend repeaters [$cell name]
  }
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the places where a net carries the chain on, looking through buffers and inverters
proc chain_steps {net} {
  set steps {}
  set pending [list $net]
  set visited {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || $net in $visited} {
      continue
    }
    lappend visited $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend steps [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend steps [list flop $inst]
      } elseif {$pin eq "D" && [regexp {^D[HL]L} $master]} {
        lappend steps [list latch $inst]
      } elseif {$pin eq "A1" && [string match *.scan_mux [$inst getName]]} {
        lappend steps [list mux $inst]
      } elseif {$master in $::repeaters} {
        lappend pending [driven_net $inst]
      }
    }
  }
  return $steps
}

# the flop whose D a scan mux feeds, through buffers
proc muxed_flop {mux} {
  set pending [list [driven_net $mux]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
        return $inst
      }
      if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $::repeaters} {
        lappend pending [driven_net $inst]
      }
    }
  }
  return NULL
}

set lengths {}
set faults {}
set stitched [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set end ""
  while {$end eq ""} {
    set steps [chain_steps $net]
    if {[llength $steps] != 1} {
      set end [expr {[llength $steps] ? "a fork" : "an open net"}]
      break
    }
    lassign [lindex $steps 0] kind object
    switch $kind {
      port {
        set end $object
      }
      latch {
        set net [driven_net $object]
      }
      flop - mux {
        set flop [expr {$kind eq "mux" ? [muxed_flop $object] : $object}]
        if {$flop eq "NULL" || [dict exists $flops $flop]} {
          set end [expr {$flop eq "NULL" ? "an open scan mux" : "a loop"}]
          break
        }
        dict set flops $flop 1
        dict set stitched $flop 1
        set net [driven_net $flop]
      }
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain ends at $end after [dict size $flops] flops"
  }
  lappend lengths [dict size $flops]
}

# flops off every chain: scan flops and reset registers are faults, spare flops and flops
# without a scan input (the clock switch) are counted apart
set unstitched {}
set spare_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|ASYNC_DFF)} $master] || [dict exists $stitched $inst]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[$inst findITerm SI] ne "NULL" || [string match DFFASRHQN* $master]} {
    lappend unstitched [$inst getName]
  } else {
    incr plain_flops
  }
}
if {[llength $unstitched] > 0} {
  lappend faults "[llength $unstitched] scan flops on no chain ([join [lrange $unstitched 0 2] {, }])"
}

set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$mean > 0 ? max($longest - $mean, $mean - $shortest) / $mean : 1.0}]
set fault_text ""
if {[llength $faults] > 0} {
  set fault_text ", [join $faults {, }]"
}
judge scan_chains [expr {[llength $faults] == 0 && $spread <= $scan_balance}] \
  [format "%d chains of %d to %d flops, at most %.1f%% from the mean of %.1f (at most %.0f%%), %d spare flops and %d without scan input apart%s" \
    $scan_chain_count $shortest $longest [expr {100 * $spread}] $mean [expr {100 * $scan_balance}] \
    $spare_flops $plain_flops $fault_text]

finish
