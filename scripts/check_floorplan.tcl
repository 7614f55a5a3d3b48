# CHECK_SETTINGS and CHECK_DEF name the flow settings and the placed design, and
# CHECK_SPOIL a case that spoils the design before the checks
source $::env(CHECK_SETTINGS)
foreach stage {floorplan scan place} {
  source [file join [file dirname $::env(CHECK_SETTINGS)] settings $stage.tcl]
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_SPOIL)]} {
  source $::env(CHECK_SPOIL)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc um {value} {
  expr {double($value) / $::dbu}
}

proc verdict {name ok text} {
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc camera_index {inst} {
  regexp {g_cam\W*(\d+)} [$inst getName] -> index
  return $index
}

# outline and utilization
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
verdict outline [expr {abs($aspect - $core_aspect) <= 0.05}] \
  [format "core %.1f x %.1f um, %.2f to 1 (target %.2f)" $core_width $core_height $aspect $core_aspect]

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {$used / ($core_width * $core_height)}]
verdict utilization [expr {$utilization >= $core_utilization - 0.01 && $utilization <= $placed_utilization_max}] \
  [format "%.1f%% (from %.0f%% at the floorplan, at most %.0f%% placed)" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $placed_utilization_max}]]

# spare cells, counted in the utilization
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    incr spare_count
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "note: %d spare cells (%.1f um2) are counted in utilization" $spare_count $spare_area]

# macro orientation and the bank array
set line_banks [lsort -command {apply {{a b} {expr {[camera_index $a] - [camera_index $b]}}}} [macros_of $line_bank_master]]
set wrong {}
foreach bank $line_banks {
  set expected [expr {[camera_index $bank] % 2 ? "MX" : "R180"}]
  if {[$bank getOrient] ne $expected} {
    lappend wrong "[$bank getName] [$bank getOrient]"
  }
}
foreach bank [macros_of $store_bank_master] {
  if {[$bank getOrient] ne "R0"} {
    lappend wrong "[$bank getName] [$bank getOrient]"
  }
}
verdict orientation [expr {[llength $line_banks] == 8 && [llength $wrong] == 0}] \
  "line banks R180 west and MX east in each pair, store banks R0 [join $wrong {, }]"

set array_top [tcl::mathfunc::max {*}[lmap bank $line_banks {[$bank getBBox] yMax}]]
set array_right [tcl::mathfunc::max {*}[lmap bank $line_banks {[$bank getBBox] xMax}]]
set array_left [tcl::mathfunc::min {*}[lmap bank $line_banks {[$bank getBBox] xMin}]]
set array_bottom [tcl::mathfunc::min {*}[lmap bank $line_banks {[$bank getBBox] yMin}]]
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
  set west [[lindex $line_banks [expr {2 * $pair}]] getBBox]
  set east [[lindex $line_banks [expr {2 * $pair + 1}]] getBBox]
  lappend channels [format %.2f [um [expr {[$east xMin] - [$west xMax]}]]]
}
set flush [expr {[um [expr {[$core yMax] - $array_top}]] < 0.1 && [um [expr {[$core xMax] - $array_right}]] < 0.1}]
set channels_ok [expr {[llength [lsearch -all -not -exact $channels [format %.2f $bank_channel]]] == 0}]
verdict bank_array [expr {$flush && $channels_ok}] \
  "flush with the north and east core edges: [expr {$flush ? "yes" : "no"}], channels $channels um"

# keep-outs, with no cell closer to a macro than the halo
set halo [expr {round($macro_halo * $dbu) - 1}]
set macros [concat $line_banks [macros_of $store_bank_master]]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo &&
        [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict keep_out [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside the $macro_halo um halo of a macro [lrange $intruders 0 4]"

# pin sides, each port on its edge and stretch
proc pin_box {bterm} {
  return [[lindex [$bterm getBPins] 0] getBBox]
}
set misplaced {}
set die_left [$die xMin]
set die_right [$die xMax]
set die_top [$die yMax]
set die_bottom [$die yMin]
set south_limit [expr {$die_left + ($die_right - $die_left) / 4}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {[string match cam_* $name] || $name eq "rx_clk" || $name eq "rx_rst_n"} {
    set ok [expr {[$box xMin] == $die_left}]
  } elseif {[string match isp_* $name]} {
    set ok [expr {[$box xMax] == $die_right && [$box yMax] < $array_bottom}]
  } elseif {[regexp {^(axi_|ts_|fsync)} $name]} {
    set ok [expr {[$box yMax] == $die_top && [$box xMax] < $array_left}]
  } else {
    set ok [expr {[$box yMin] == $die_bottom && [$box xMax] < $south_limit}]
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
# camera c lies wholly north of camera c + 1
for {set camera 0} {$camera < 7} {incr camera} {
  set lowest [tcl::mathfunc::min {*}[lmap name [list "cam_tvalid\[$camera\]" "cam_tready\[$camera\]"] \
    {[pin_box [$block findBTerm $name]] yMin}]]
  set next [expr {$camera + 1}]
  foreach bterm [$block getBTerms] {
    if {[regexp "^cam_tdata\\\[(\\d+)\\\]$" [$bterm getName] -> bit] && $bit / 24 == $next && [[pin_box $bterm] yMax] > $lowest} {
      lappend misplaced "camera $next above camera $camera"
      break
    }
  }
}
# the clock sources are the three pins nearest the southwest corner
set south [lsort -integer -index 1 [lmap bterm [$block getBTerms] {
  set box [pin_box $bterm]
  if {[$bterm getSigType] ne "SIGNAL" || [$box yMin] != $die_bottom} continue
  list [$bterm getName] [$box xMin]
}]]
if {[lsort [lmap entry [lrange $south 0 2] {lindex $entry 0}]] ne {pll_a pll_b scan_clk}} {
  lappend misplaced "clock sources not at the southwest corner"
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 5]"

# routing layers, with pins and signal wires no higher than the signal layers
set top_layer [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [odb::getWireShapes $wire] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$net getName]
        break
      }
    }
  }
}
verdict routing_layers [expr {$top_layer eq "M7" && [llength $high] == 0}] \
  "signal layers $signal_layers, [llength $high] pins or nets above $top_layer [lrange $high 0 4]"

# scan chains, traced from scan_in to scan_out through buffers and lockup latches
proc scan_loads {net} {
  set next {}
  set seen [list $net]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend next [list out [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend next [list flop $inst]
      } elseif {$pin eq "A1" && [string match *.scan_mux [$inst getName]]} {
        lappend next [list mux $inst]
      } elseif {$master eq $::scan_lockup_master && $pin eq "D"} {
        lappend next [list latch $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {[lsearch -exact $seen $out] < 0} {
          lappend seen $out
          lappend nets $out
        }
      }
    }
  }
  return $next
}

# the reset register that a scan mux feeds, through buffers
proc muxed_flop {mux} {
  set nets [list [[$mux findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [$load findITerm QN] ne "NULL"} {
        return $load
      }
      if {[regexp {^(BUF|HB)} [[$load getMaster] getName]] && ![$iterm isOutputSignal]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return NULL
}

proc scan_output_net {kind inst} {
  switch $kind {
    flop {
      return [[$inst findITerm QN] getNet]
    }
    latch {
      return [[$inst findITerm Q] getNet]
    }
    mux {
      set flop [muxed_flop $inst]
      if {$flop ne "NULL"} {
        return [[$flop findITerm QN] getNet]
      }
    }
  }
  return NULL
}

set lengths {}
set broken {}
set stitched [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length < 100000} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "out"} {
      set end $object
      break
    }
    if {$kind ne "latch"} {
      incr length
      dict set stitched [expr {$kind eq "mux" ? [muxed_flop $object] : $object}] 1
    }
    set net [scan_output_net $kind $object]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend broken $chain
  }
  lappend lengths $length
}

# flops off every chain: scan flops and reset registers count as unstitched, spare flops
# and flops without a scan input (the clock switch) are counted apart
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

set mean [expr {double([tcl::mathop::+ {*}$lengths]) / $scan_chain_count}]
set spread [expr {$mean > 0 ? max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean : 1.0}]
set unstitched_text [expr {[llength $unstitched] ? "[llength $unstitched] ([join [lrange $unstitched 0 2] {, }])" : "none"}]
verdict scan_chains [expr {[llength $broken] == 0 && [llength $unstitched] == 0 && $spread <= $scan_balance}] \
  [format "%d chains of %s cells, %.1f%% from the mean (at most %.0f%%), broken: %s, unstitched: %s, apart: %d spare flops, %d without scan input" \
    $scan_chain_count [lsort -integer -unique $lengths] [expr {100 * $spread}] [expr {100 * $scan_balance}] \
    [expr {[llength $broken] ? $broken : "none"}] $unstitched_text $spare_flops $plain_flops]

if {$failures > 0} {
  puts "FAIL $failures check(s)"
  exit 1
}
puts "PASS all checks"
