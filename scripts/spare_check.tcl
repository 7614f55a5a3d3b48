source [file join [file dirname [info script]] layout_read.tcl]
foreach stage {floorplan scan cts spares} {
  source [file join [file dirname $::env(CHECK_SETTINGS)] settings $stage.tcl]
}
spoil
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc signal_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set iterm
  }
}

# at most a few names of a list, for the verdict text
proc first_of {items {count 4}} {
  set text [join [lrange $items 0 [expr {$count - 1}]] {, }]
  if {[llength $items] > $count} {
    append text ", ..."
  }
  return $text
}

# the database escapes the brackets of bus bits, which the text leaves out
proc fault_text {faults} {
  expr {[llength $faults] ? ", [llength $faults] found: [string map {\\ ""} [first_of $faults]]" : ""}
}

# expected groups and cells
set group_count $spare_reach_groups
foreach {unit pattern count} $spare_units {
  incr group_count $count
}
set kinds {}
set group_size 0
foreach {kind master_name count} $spare_kinds {
  lappend kinds $kind
  dict set kind_master $kind $master_name
  dict set kind_count $kind $count
  incr group_size $count
}

# spare cells by name, spare_NN_KIND_I
set spares {}
set strays {}
set groups [dict create]
foreach kind $kinds {
  dict set found $kind 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_(\d{2,})_(\w+)_(\d+)$} $name -> number kind index] || ![dict exists $kind_master $kind]} {
    lappend strays $name
    continue
  }
  scan $number %d group
  lappend spares [list $inst $group $kind]
  dict lappend groups $group [list $kind $inst]
  dict incr found $kind
}
set spare_flops [lmap spare $spares {
  if {[[lindex $spare 0] findITerm CLK] eq "NULL"} continue
  lindex $spare 0
}]
puts "note: [llength $spares] spare cells in [dict size $groups] groups, [llength $spare_flops] of them flops"
set empty [expr {[llength $spares] ? "" : ", no spare cell in the layout"}]

# counts by kind
set faults {}
set kind_text {}
foreach kind $kinds {
  set expected [expr {$group_count * [dict get $kind_count $kind]}]
  lappend kind_text "$kind [dict get $found $kind] of $expected"
  if {[dict get $found $kind] != $expected} {
    lappend faults "$kind [dict get $found $kind] of $expected"
  }
}
foreach spare $spares {
  lassign $spare inst group kind
  set master_name [[$inst getMaster] getName]
  if {$master_name ne [dict get $kind_master $kind]} {
    lappend faults "[$inst getName] is $master_name"
  }
}
for {set group 0} {$group < $group_count} {incr group} {
  set members [expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}]
  foreach kind $kinds {
    set have [llength [lsearch -all -index 0 -exact $members $kind]]
    if {$have != [dict get $kind_count $kind]} {
      lappend faults [format "group %02d has %d %s of %d" $group $have $kind [dict get $kind_count $kind]]
    }
  }
}
dict for {group members} $groups {
  if {$group >= $group_count} {
    lappend faults [format "group %02d beyond the %d groups" $group $group_count]
  }
}
foreach name $strays {
  lappend faults "$name is no spare kind"
}
judge spare_counts [expr {[llength $spares] > 0 && [llength $faults] == 0}] \
  [format "%d cells in %d groups, %d groups of %d cells expected (%d by unit, %d reach), by kind %s%s" \
    [llength $spares] [dict size $groups] $group_count $group_size [expr {$group_count - $spare_reach_groups}] \
    $spare_reach_groups [join $kind_text {, }] [fault_text $faults]]

# tie nets, each driven by its group's own tie cell and loaded only by the group's inputs
set faults {}
set inputs 0
set tied 0
dict for {group members} $groups {
  foreach {side kind pin} {low tie_low L high tie_high H} {
    set name [format "spare_%02d_tie_%s" $group $side]
    set net [$block findNet $name]
    set tie [$block findInst ${name}_0]
    if {$net eq "NULL"} {
      lappend faults "no net $name"
      continue
    }
    set drivers [lmap iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }]
    if {$tie eq "NULL" || [llength $drivers] != 1 || [lindex $drivers 0] ne [$tie findITerm $pin]} {
      lappend faults "$name is not driven by ${name}_0/$pin alone"
    }
  }
}
foreach spare $spares {
  lassign $spare inst group kind
  if {$kind in {tie_low tie_high}} {
    continue
  }
  foreach iterm [signal_iterms $inst] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr inputs
    set pin [[$iterm getMTerm] getName]
    set expected [format "spare_%02d_tie_%s" $group [expr {$pin in $spare_high_pins ? "high" : "low"}]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "[$inst getName]/$pin open"
    } elseif {[$net getName] ne $expected} {
      lappend faults "[$inst getName]/$pin on [$net getName], not $expected"
    } else {
      incr tied
    }
  }
}
judge spare_ties [expr {[llength $spares] > 0 && [llength $faults] == 0}] \
  "$tied of $inputs spare inputs on their group's tie net ([join $spare_high_pins { and }] high, the rest low)$empty[fault_text $faults]"

# outputs open, tie cells aside; a net with no other pin counts as open
set faults {}
set outputs 0
set open 0
foreach spare $spares {
  lassign $spare inst group kind
  foreach iterm [signal_iterms $inst] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$kind in {tie_low tie_high}} {
      if {$net eq "NULL"} {
        continue
      }
      set others [lmap load [$net getITerms] {
        set load_name [[$load getInst] getName]
        if {$load eq $iterm || [string match [format "spare_%02d_*" $group] $load_name]} continue
        set load_name
      }]
      if {[llength $others] > 0 || [llength [$net getBTerms]] > 0} {
        lappend faults "[$net getName] also reaches [first_of [concat $others [lmap bterm [$net getBTerms] {$bterm getName}]] 2]"
      }
      continue
    }
    incr outputs
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      lappend faults "[$inst getName]/$pin drives [$net getName]"
    } else {
      incr open
    }
  }
}
judge spare_outputs [expr {[llength $spares] > 0 && [llength $faults] == 0}] \
  "$open of $outputs spare outputs open, tie nets on their own group alone$empty[fault_text $faults]"

# clock nets: from the clock ports through every cell but registers and macros, and
# through a clock gate only from its clock pin
set clock_nets [dict create]
set clock_ports {}
set pending {}
foreach port $unbuffered_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  lappend clock_ports $port
  lappend pending [$bterm getNet]
}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $clock_nets $net]} {
    continue
  }
  dict set clock_nets $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC|DHL|DLL)} [$master getName]]} {
      continue
    }
    if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    foreach output [signal_iterms $inst] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
set faults {}
foreach spare $spares {
  set inst [lindex $spare 0]
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $clock_nets $net]} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}
judge spare_clock [expr {[llength $spares] > 0 && [llength $clock_ports] > 0 && [llength $faults] == 0}] \
  "[expr {[llength $faults] ? "spare pins" : "no spare pin"}] on the [dict size $clock_nets] nets of the clock ports [join $clock_ports {, }] and their trees$empty[fault_text $faults]"

# keep-outs: macro halos, placement blockages and the square at the clock root
set halo [expr {round($macro_halo * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list "the halo of [$inst getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set blockages [$block getBlockages]
foreach blockage $blockages {
  set box [$blockage getBBox]
  lappend keep_outs [list "a placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
set clearance [expr {round($spare_root_clearance * $dbu)}]
lappend keep_outs [list "the root square" [$core xMin] [$core yMin] \
  [expr {[$core xMin] + $clearance}] [expr {[$core yMin] + $clearance}]]
set faults {}
dict for {group members} $groups {
  set reasons {}
  foreach member $members {
    set box [[lindex $member 1] getBBox]
    foreach keep_out $keep_outs {
      lassign $keep_out reason x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 && $reason ni $reasons} {
        lappend reasons $reason
      }
    }
  }
  if {[llength $reasons] > 0} {
    lappend faults [format "group %02d in %s" $group [join $reasons {, }]]
  }
}
judge spare_keep_out [expr {[llength $spares] > 0 && [llength $faults] == 0}] \
  [format "%d of %d groups in a %.1f um macro halo, one of %d placement blockages or the %.1f um square at the core's southwest corner%s" \
    [llength $faults] [dict size $groups] $macro_halo [llength $blockages] $spare_root_clearance $empty[fault_text $faults]]

# each group fixed and abutted in one row
set faults {}
set widest 0
dict for {group members} $groups {
  set cells [lmap member $members {lindex $member 1}]
  set rows [lsort -unique [lmap inst $cells {[$inst getBBox] yMin}]]
  set loose [lmap inst $cells {
    if {[$inst isFixed]} continue
    $inst getName
  }]
  set left [tcl::mathfunc::min {*}[lmap inst $cells {[$inst getBBox] xMin}]]
  set right [tcl::mathfunc::max {*}[lmap inst $cells {[$inst getBBox] xMax}]]
  set width [tcl::mathop::+ {*}[lmap inst $cells {[$inst getMaster] getWidth}]]
  set widest [expr {max($widest, $right - $left)}]
  if {[llength $rows] > 1} {
    lappend faults [format "group %02d spans %d rows" $group [llength $rows]]
  } elseif {$right - $left != $width} {
    lappend faults [format "group %02d spans %.2f um with %.2f um of cells" $group [um [expr {$right - $left}]] [um $width]]
  }
  if {[llength $loose] > 0} {
    lappend faults [format "group %02d has %d cells not fixed" $group [llength $loose]]
  }
}
judge spare_rows [expr {[llength $spares] > 0 && [llength $faults] == 0}] \
  [format "%d of %d groups fixed and abutted in one row, widest %.2f um%s" \
    [expr {[dict size $groups] - [llength [lsort -unique [lmap fault $faults {lindex $fault 1}]]]}] [dict size $groups] \
    [um $widest] $empty[fault_text $faults]]

# spread: the largest distance from a register to the nearest spare of each kind
proc nearest {x y xs ys} {
  set best inf
  foreach cx $xs cy $ys {
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFFASRHQN|DFFHQN)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend registers [list [string map {\\ ""} [$inst getName]] {*}[centre $inst]]
  }
}
set faults {}
set kind_text {}
set limit [expr {$spare_distance_max * $dbu}]
foreach kind $kinds {
  set xs {}
  set ys {}
  foreach spare $spares {
    if {[lindex $spare 2] eq $kind} {
      lassign [centre [lindex $spare 0]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    lappend faults "no $kind"
    continue
  }
  set farthest -1
  set beyond 0
  foreach register $registers {
    lassign $register name x y
    set distance [nearest $x $y $xs $ys]
    if {$distance > $limit} {
      incr beyond
    }
    if {$distance > $farthest} {
      set farthest $distance
      set worst $name
    }
  }
  lappend kind_text [format "%s %.1f" $kind [um $farthest]]
  if {$beyond > 0} {
    lappend faults "$kind $beyond over"
  }
  if {![info exists spread] || $farthest > [lindex $spread 1]} {
    set spread [list $kind $farthest $worst]
  }
}
if {[info exists spread]} {
  lassign $spread kind farthest worst
  lappend kind_text [format "worst %s at %.1f um from %s" $worst [um $farthest] $kind]
}
judge spare_spread [expr {[llength $spares] > 0 && [llength $registers] > 0 && [llength $faults] == 0}] \
  [format "%d registers, farthest from the nearest spare of each kind (at most %.1f um, Manhattan): %s%s" \
    [llength $registers] $spare_distance_max [expr {[llength $kind_text] ? [join $kind_text {, }] : "none"}] \
    $empty[fault_text $faults]]

# scan: the chain nets from every scan input through scan flops, the scan muxes of reset
# registers, lockup latches, buffers and inverters, with the functional ones on a flop's
# output left out
set repeaters [dict create]
foreach cell [get_lib_cells *] {
  if {[$cell is_buffer] || [$cell is_inverter]} {
    dict set repeaters [$cell name] 1
  }
}

proc driven_nets {inst} {
  lmap iterm [signal_iterms $inst] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
  }
}

# the nets that a chain net reaches through buffers on its way to the next chain elements,
# and the output nets of those elements
proc chain_step {net depth} {
  set passed {}
  set next {}
  if {$depth > 32} {
    return [list $passed $next]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ($pin eq "D" && $master eq $::scan_lockup_master)} {
      lappend next {*}[driven_nets $inst]
    } elseif {$pin eq "A1" && [string match *.scan_mux [$inst getName]]} {
      # the reset register behind the mux, through buffers, carries the chain on from QN
      set through [driven_nets $inst]
      while {[llength $through] > 0} {
        set through [lassign $through mux_net]
        lappend passed $mux_net
        foreach load [$mux_net getITerms] {
          set load_inst [$load getInst]
          if {[[$load getMTerm] getName] eq "D" && [$load_inst findITerm QN] ne "NULL"} {
            lappend next {*}[driven_nets $load_inst]
          } elseif {[$load isInputSignal] && [dict exists $::repeaters [[$load_inst getMaster] getName]]} {
            lappend through {*}[driven_nets $load_inst]
          }
        }
      }
    } elseif {[dict exists $::repeaters $master]} {
      foreach out [driven_nets $inst] {
        lassign [chain_step $out [expr {$depth + 1}]] below_passed below_next
        set ends [llength [lmap bterm [$out getBTerms] {
          if {![string match scan_out* [$bterm getName]]} continue
          set bterm
        }]]
        if {[llength $below_next] > 0 || [llength $below_passed] > 0 || $ends > 0} {
          lappend passed $out {*}$below_passed
          lappend next {*}$below_next
        }
      }
    }
  }
  return [list $passed $next]
}

set chain_nets [dict create]
set pending {}
set scan_inputs 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    incr scan_inputs
    lappend pending [$bterm getNet]
  }
}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $chain_nets $net]} {
    continue
  }
  dict set chain_nets $net 1
  lassign [chain_step $net 0] passed next
  foreach passed_net $passed {
    dict set chain_nets $passed_net 1
  }
  lappend pending {*}$next
}
set faults {}
foreach inst $spare_flops {
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $chain_nets $net]} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}
judge spare_scan [expr {[llength $spare_flops] > 0 && $scan_inputs == $scan_chain_count && [llength $faults] == 0}] \
  "[expr {[llength $faults] ? "pins" : "no pin"}] of the [llength $spare_flops] spare flops on the [dict size $chain_nets] nets of the $scan_inputs of $scan_chain_count chains$empty[fault_text $faults]"

finish
