source [file join [file dirname [info script]] scan.tcl]

# the cell behind a pin, through the scan mux, placement's buffers and inverters
proc data_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    if {[odb::dbStringProperty_find $source scan_flop] ne "NULL"} {
      set iterm [$source findITerm B1]
    } elseif {[regexp {^(BUF|HB|INV)} [[$source getMaster] getName]]} {
      set iterm [$source findITerm A]
    } else {
      return $source
    }
  }
  return ""
}

# A chain must not end on the first stage of a synchronizer. Flops fed by a constant
# (reset synchronizers), a port or another clock tree count as first stages.
proc first_stage {inst} {
  set source [data_source [$inst findITerm D]]
  if {$source eq ""} {
    return 1
  }
  set master [$source getMaster]
  if {[string match TIE* [$master getName]]} {
    return 1
  }
  if {[$source findITerm CLK] ne "NULL" && [clock_root $source] ne [clock_root $inst]} {
    return 1
  }
  return 0
}

# a flop whose clock comes from a clock gate
proc behind_gate {inst} {
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  expr {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]}
}

# A flop of a synchronizer wrapper, by the stages register that sync_bits and reset_sync
# keep, in the database's escaped names. A flop fed through logic from its own clock's
# registers can still be one.
proc synchronizer_flop {inst} {
  regexp {\.stages\\?\[[0-9]+\\?\]} [$inst getName]
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# scan cells with their flop, chain input, clock tree and place
set cells {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set flop_note [odb::dbStringProperty_find $inst scan_flop]
  if {[string match SDFH* $master_name]} {
    set scan_input [$inst findITerm SI]
  } elseif {$flop_note ne "NULL"} {
    set scan_input [$inst findITerm A1]
    set inst [$block findInst [$flop_note getValue]]
  } else {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {int($y / ($scan_band_height * $dbu))}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend cells [list [clock_root $inst] $band $along $inst $scan_input]
}

# The cells of each clock tree are taken in bands across the die, alternately east and
# west, and the trees in the order of scan_tree_order. Each chain is a share of the other
# trees' cells followed by a share of the last tree's, so that every chain ends on a
# core_clk flop, the clock that scan_out is timed against in the functional modes. The
# order also keeps each step between trees to a pair of clocks that the functional modes
# time together or bound, since the scan inputs of the flops are timed there too.
set ranked {}
foreach cell $cells {
  set rank [lsearch -exact $scan_tree_order [lindex $cell 0]]
  if {$rank < 0} {
    error "scan cell [[lindex $cell 3] getName] is clocked from [lindex $cell 0], which scan_tree_order lacks"
  }
  lappend ranked [linsert $cell end $rank]
}
set order [lsort -integer -index 5 [lsort -index 1 -integer [lsort -index 2 -integer $ranked]]]
set scan_tail_root [lindex $scan_tree_order end]
set tail_cells [lsearch -all -inline -exact -index 0 $order $scan_tail_root]
set head_cells [lsearch -all -inline -not -exact -index 0 $order $scan_tail_root]
if {[llength $tail_cells] < $scan_chain_count} {
  error "[llength $tail_cells] scan cells on $scan_tail_root, fewer than the $scan_chain_count chains"
}

set total [llength $order]
set chain_length [expr {$total / $scan_chain_count}]
set longer [expr {$total % $scan_chain_count}]
set tail_length [expr {[llength $tail_cells] / $scan_chain_count}]
set tail_longer [expr {[llength $tail_cells] % $scan_chain_count}]
# Each chain's share of the other trees ends its segments on fit flops: a synchronizer flop at
# a segment's end trades places with the nearest fit flop of its tree that ends no segment.
set ends {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$chain_length + ($chain < $longer)}]
  set tail [expr {$tail_length + ($chain < $tail_longer)}]
  set stop [expr {$start + $length - $tail - 1}]
  for {set index $start} {$index <= $stop} {incr index} {
    if {$index == $stop || [lindex $head_cells [expr {$index + 1}] 0] ne [lindex $head_cells $index 0]} {
      lappend ends $index
    }
  }
  set start [expr {$stop + 1}]
}
foreach end $ends {
  set cell [lindex $head_cells $end]
  if {!([first_stage [lindex $cell 3]] || [synchronizer_flop [lindex $cell 3]])} {
    continue
  }
  set best -1
  set index 0
  foreach other $head_cells {
    if {[lindex $other 0] eq [lindex $cell 0] && [lsearch -exact -integer $ends $index] < 0 \
      && !([first_stage [lindex $other 3]] || [synchronizer_flop [lindex $other 3]]) \
      && ($best < 0 || abs($index - $end) < abs($best - $end))} {
      set best $index
    }
    incr index
  }
  if {$best >= 0} {
    set head_cells [lreplace $head_cells $end $end [lindex $head_cells $best]]
    set head_cells [lreplace $head_cells $best $best $cell]
  }
}

set head_start 0
set tail_start 0
set lockups 0
set chains_file [open [file join $::env(FLOW_OUT) scan_chains.txt] w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$chain_length + ($chain < $longer)}]
  set tail [expr {$tail_length + ($chain < $tail_longer)}]
  set head [expr {$length - $tail}]
  set members [concat [lrange $head_cells $head_start [expr {$head_start + $head - 1}]] \
    [lrange $tail_cells $tail_start [expr {$tail_start + $tail - 1}]]]
  incr head_start $head
  incr tail_start $tail

  # the chain's first flop is the ungated core_clk flop nearest its scan input, and no
  # synchronizer's first stage, whose output then also feeds the lockup latch to the next tree
  set port_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  if {[lindex $members 0 0] ne $scan_tail_root && $tail > 1} {
    set nearest -1
    set nearest_distance 0
    set index 0
    foreach member $members {
      if {[lindex $member 0] eq $scan_tail_root && ![behind_gate [lindex $member 3]] && ![first_stage [lindex $member 3]] \
        && ![synchronizer_flop [lindex $member 3]]} {
        lassign [[lindex $member 3] getLocation] x y
        set distance [expr {abs($x - [$port_box xMin]) + abs($y - [$port_box yMin])}]
        if {$nearest < 0 || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
      }
      incr index
    }
    if {$nearest < 0} {
      error "chain $chain has no ungated core_clk flop to start on"
    }
    set first [lindex $members $nearest]
    set members [linsert [lreplace $members $nearest $nearest] 0 $first]
  }

  set last [expr {$length - 1}]
  set swap $last
  while {$swap > 0 && ([lindex $members $swap 0] ne $scan_tail_root || [first_stage [lindex $members $swap 3]])} {
    incr swap -1
  }
  if {$swap != $last} {
    set moved [lindex $members $swap]
    set members [lreplace $members $swap $swap [lindex $members $last]]
    set members [lreplace $members $last $last $moved]
  }

  # Nor may a segment before a change of tree end on one, or on any synchronizer flop: that
  # flop would also feed the lockup latch. It trades places with the nearest flop of its
  # segment that is neither.
  for {set index 0} {$index < $last} {incr index} {
    set root [lindex $members $index 0]
    set flop [lindex $members $index 3]
    if {[lindex $members [expr {$index + 1}] 0] eq $root || !([first_stage $flop] || [synchronizer_flop $flop])} {
      continue
    }
    set other [expr {$index - 1}]
    while {$other >= 0 && [lindex $members $other 0] eq $root \
      && ([first_stage [lindex $members $other 3]] || [synchronizer_flop [lindex $members $other 3]])} {
      incr other -1
    }
    if {$other < 0 || [lindex $members $other 0] ne $root} {
      error "chain $chain: the [lindex $members $index 0] segment before a change of tree has only first stages"
    }
    set moved [lindex $members $other]
    set members [lreplace $members $other $other [lindex $members $index]]
    set members [lreplace $members $index $index $moved]
  }

  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_root [lindex $members 0 0]
  set previous_flop ""
  foreach member $members {
    lassign $member root band along flop scan_input
    # a change of clock tree is crossed through a latch that holds the previous bit
    # for the second half of its own clock's cycle
    if {$root ne $previous_root} {
      set latch [odb::dbInst_create $block [$db findMaster $scan_lockup_master] "scan_lockup_${chain}_$lockups"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr lockups
    }
    $scan_input connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
    set previous_root $root
    set previous_flop $flop
    puts $chains_file "$chain [$flop getName]"
  }

  # the chain's last flop drives the scan output in place of the tie of the source
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out connect $previous_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
}
close $chains_file
puts "scan stitch: $total cells in $scan_chain_count chains of $chain_length to [expr {$chain_length + ($longer > 0)}], $lockups lockup latches"
