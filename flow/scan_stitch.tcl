source [file join [file dirname [info script]] scan.tcl]

# the cell behind a pin, through the scan mux and placement's buffers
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
    } elseif {[regexp {^(BUF|HB)} [[$source getMaster] getName]]} {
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
# west, and the whole order is cut into chains of equal length.
set order [lsort -index 0 [lsort -index 1 -integer [lsort -index 2 -integer $cells]]]

set total [llength $order]
set chain_length [expr {$total / $scan_chain_count}]
set longer [expr {$total % $scan_chain_count}]
set start 0
set lockups 0
set chains_file [open [file join $::env(FLOW_OUT) scan_chains.txt] w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$chain_length + ($chain < $longer)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  set last [expr {$length - 1}]
  set swap $last
  while {$swap > 0 && [first_stage [lindex $members $swap 3]]} {
    incr swap -1
  }
  if {$swap != $last} {
    set moved [lindex $members $swap]
    set members [lreplace $members $swap $swap [lindex $members $last]]
    set members [lreplace $members $last $last $moved]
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
