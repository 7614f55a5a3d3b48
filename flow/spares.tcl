# Spare groups on the globally placed design, after the scan stitch so that no chain takes
# a spare flop. Each group stands in one row at a legal place near its centre, fixed, and
# the detailed placement then moves the other cells out of its way.
stage_settings floorplan cts spares

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the registers, by the masters of the scan swap and of the reset flops
# the registers, by the masters of the scan swap and of the reset flops; the clock stage
# packs the switch's cells and the flops that the pll pins clock at the southwest core
# corner, so they are taken there
set corner [list [$core xMin] [$core yMin]]
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFASRHQN|DFFHQN)} [[$inst getMaster] getName]]} {
    continue
  }
  set place [centre $inst]
  foreach pattern $switch_patterns {
    if {[string match $pattern [$inst getName]]} {
      set place $corner
    }
  }
  if {[$inst findITerm CLK] ne "NULL" && [clock_root $inst] in {pll_a pll_b}} {
    set place $corner
  }
  lappend registers [list [plain_name $inst] $place]
}

# k-means on a unit's registers, started from the register nearest their mean and then
# from the register farthest from the centres chosen so far
proc cluster {points count rounds} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set mean [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  set best {}
  set best_distance inf
  foreach point $points {
    set distance [manhattan $point $mean]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  set centres [list $best]
  while {[llength $centres] < $count} {
    lappend centres [farthest $points $centres]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y
      set nearest 0
      set nearest_distance inf
      set index 0
      foreach centre $centres {
        set distance [expr {($x - [lindex $centre 0]) ** 2 + ($y - [lindex $centre 1]) ** 2}]
        if {$distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      lassign [lindex $sums $nearest] total_x total_y members
      lset sums $nearest [list [expr {$total_x + $x}] [expr {$total_y + $y}] [expr {$members + 1}]]
    }
    set moved {}
    foreach centre $centres entry $sums {
      lassign $entry total_x total_y members
      if {$members > 0} {
        lappend moved [list [expr {round($total_x / $members)}] [expr {round($total_y / $members)}]]
      } else {
        lappend moved $centre
      }
    }
    set centres $moved
  }
  return $centres
}

proc nearest_distance {point centres} {
  set nearest inf
  foreach centre $centres {
    set distance [manhattan $point $centre]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

proc farthest {points centres} {
  set far {}
  set far_distance -1
  foreach point $points {
    set distance [nearest_distance $point $centres]
    if {$distance > $far_distance} {
      set far $point
      set far_distance $distance
    }
  }
  return $far
}

# group centres of the units' shares
set centres {}
set group_units {}
foreach {unit pattern count} $spare_units {
  set points {}
  foreach register $registers {
    if {[regexp $pattern [lindex $register 0]]} {
      lappend points [lindex $register 1]
    }
  }
  if {[llength $points] < $count} {
    error "spares: unit $unit has [llength $points] registers for $count groups"
  }
  foreach centre [cluster $points $count $spare_rounds] {
    lappend centres $centre
    lappend group_units $unit
  }
}

# The masters of a group, left to right, and its width. The kinds with one cell stand in
# the middle and the pairs split to either side, so that no kind is far from the centre.
set singles {}
set left {}
set right {}
set group_width 0
foreach {kind master_name count} $spare_kinds {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  for {set index 0} {$index < $count} {incr index} {
    set member [list $kind $index $master]
    if {$count == 1} {
      lappend singles $member
    } elseif {$index % 2 == 0} {
      set left [linsert $left 0 $member]
    } else {
      lappend right $member
    }
    incr group_width [$master getWidth]
  }
}
set members [concat $left $singles $right]

# places that no group may take: macros with their halo, the corner of the clock root, and
# the fixed cells (taps) row by row
set halo [expr {round($macro_halo * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set clearance [expr {round($spare_root_clearance * $dbu)}]
lappend blocked [list [$core xMin] [$core yMin] [expr {[$core xMin] + $clearance}] [expr {[$core yMin] + $clearance}]]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set fixed_cells {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc overlaps {a_min a_max b_min b_max} {
  expr {$a_min < $b_max && $b_min < $a_max}
}

# the free spans of a row, as x intervals, less what is blocked and the groups placed so far
proc free_spans {row taken} {
  global blocked fixed_cells
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  set cuts {}
  foreach area [concat $blocked $taken] {
    lassign $area x0 y0 x1 y1
    if {[overlaps [$box yMin] [$box yMax] $y0 $y1]} {
      lappend cuts [list $x0 $x1]
    }
  }
  if {[dict exists $fixed_cells [$box yMin]]} {
    set cuts [concat $cuts [dict get $fixed_cells [$box yMin]]]
  }
  foreach cut $cuts {
    lassign $cut x0 x1
    set kept {}
    foreach span $spans {
      lassign $span s0 s1
      if {![overlaps $s0 $s1 $x0 $x1]} {
        lappend kept $span
        continue
      }
      if {$s0 < $x0} {
        lappend kept [list $s0 $x0]
      }
      if {$x1 < $s1} {
        lappend kept [list $x1 $s1]
      }
    }
    set spans $kept
  }
  return $spans
}

# the legal start nearest a centre: rows by height, then the site nearest the centre in
# each free span that holds the group
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
proc group_place {centre width taken} {
  global rows site_width
  lassign $centre cx cy
  set best {}
  set best_distance inf
  foreach row $rows {
    set box [$row getBBox]
    set row_y [$box yMin]
    set dy [expr {abs(($row_y + [$box yMax]) / 2 - $cy)}]
    if {$dy >= $best_distance} {
      continue
    }
    set origin [$box xMin]
    foreach span [free_spans $row $taken] {
      lassign $span s0 s1
      set x0 [expr {$origin + int(ceil(double($s0 - $origin) / $site_width)) * $site_width}]
      set x1 [expr {$origin + int(floor(double($s1 - $width - $origin) / $site_width)) * $site_width}]
      if {$x1 < $x0} {
        continue
      }
      set x [expr {$origin + round(double($cx - $width / 2 - $origin) / $site_width) * $site_width}]
      set x [expr {max($x0, min($x1, $x))}]
      set distance [expr {$dy + abs($x + $width / 2 - $cx)}]
      if {$distance < $best_distance} {
        set best [list $row $x]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free row span of [expr {double($width) / $::dbu}] um near $centre"
  }
  return $best
}

# the cells of a group at the legal place nearest a centre, tied through the group's own tie
# cells, with their outputs open
set taken {}
set placed_centres {}
set table [open [file join $::env(FLOW_OUT) spares.tsv] w]
puts $table "group\tunit\tx_um\ty_um"
proc place_group {group centre unit} {
  global block dbu members group_width taken placed_centres table spare_high_pins
  set prefix [format "spare_%02d" $group]
  lassign [group_place $centre $group_width $taken] row x
  set box [$row getBBox]
  lappend taken [list $x [$box yMin] [expr {$x + $group_width}] [$box yMax]]
  lappend placed_centres [list [expr {$x + $group_width / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts $table [format "%s\t%s\t%.2f\t%.2f" $prefix $unit [expr {double($x) / $dbu}] [expr {double([$box yMin]) / $dbu}]]

  set low [odb::dbNet_create $block ${prefix}_tie_low]
  set high [odb::dbNet_create $block ${prefix}_tie_high]
  foreach net [list $low $high] {
    $net setSigType SIGNAL
  }
  foreach member $members {
    lassign $member kind index master
    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      if {$kind eq "tie_low" && [$mterm getIoType] eq "OUTPUT"} {
        odb::dbITerm_connect [$inst findITerm $pin] $low
      } elseif {$kind eq "tie_high" && [$mterm getIoType] eq "OUTPUT"} {
        odb::dbITerm_connect [$inst findITerm $pin] $high
      } elseif {[$mterm getIoType] eq "INPUT"} {
        odb::dbITerm_connect [$inst findITerm $pin] [expr {$pin in $spare_high_pins ? $high : $low}]
      }
    }
    # a dont_touch flop stops the tree builder, and no step times a flop clocked by a tie
    if {![string match *flop $kind]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [list $low $high] {
    $net setDoNotTouch 1
  }
}

set all_points {}
foreach register $registers {
  lappend all_points [lindex $register 1]
}

# Every unit's centre then moves to the point whose farthest register, among all the
# registers nearest to that centre, is nearest, for a few rounds. The k-means centres can
# leave a hole between units wider than the reach groups close.
for {set round 0} {$round < $spare_spread_rounds} {incr round} {
  set bounds [lrepeat [llength $centres] {}]
  foreach point $all_points {
    lassign $point x y
    set nearest 0
    set nearest_distance inf
    set index 0
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    set u [expr {$x + $y}]
    set v [expr {$x - $y}]
    set bound [lindex $bounds $nearest]
    if {$bound eq ""} {
      set bound [list $u $u $v $v]
    } else {
      lassign $bound u0 u1 v0 v1
      set bound [list [expr {min($u0, $u)}] [expr {max($u1, $u)}] [expr {min($v0, $v)}] [expr {max($v1, $v)}]]
    }
    lset bounds $nearest $bound
  }
  set moved {}
  foreach centre $centres bound $bounds {
    if {$bound eq ""} {
      lappend moved $centre
      continue
    }
    lassign $bound u0 u1 v0 v1
    set u [expr {($u0 + $u1) / 2.0}]
    set v [expr {($v0 + $v1) / 2.0}]
    lappend moved [list [expr {round(($u + $v) / 2)}] [expr {round(($u - $v) / 2)}]]
  }
  set centres $moved
}

# the units' groups, then each reach group on the register farthest from the groups placed
set group 0
foreach centre $centres unit $group_units {
  place_group $group $centre $unit
  incr group
}
for {set reach 0} {$reach < $spare_reach_groups} {incr reach} {
  place_group $group [farthest $all_points $placed_centres] reach
  incr group
}
close $table

# every register within reach of each kind: the kind's cells of the three groups whose
# centres lie nearest
set kind_places {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(.+)_\d+$} [$inst getName] -> number kind]} {
    dict lappend kind_places [scan $number %d] $kind [centre $inst]
  }
}
set group_centres $placed_centres
set worst [dict create]
foreach register $registers {
  set point [lindex $register 1]
  set ranked {}
  set index 0
  foreach centre $group_centres {
    lappend ranked [list [manhattan $point $centre] $index]
    incr index
  }
  set reach [dict create]
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 2] {
    foreach {kind place} [dict get $kind_places [lindex $entry 1]] {
      set distance [manhattan $point $place]
      if {![dict exists $reach $kind] || $distance < [dict get $reach $kind]} {
        dict set reach $kind $distance
      }
    }
  }
  dict for {kind distance} $reach {
    if {![dict exists $worst $kind] || $distance > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $distance [lindex $register 0]]
    }
  }
}
set row_box [[lindex $rows 0] getBBox]
set group_area [expr {double($group_width) * ([$row_box yMax] - [$row_box yMin]) / $dbu / $dbu}]
puts [format "spares: %d groups of %d cells, %.1f um2" $group [llength $members] [expr {$group * $group_area}]]
set beyond {}
dict for {kind entry} $worst {
  lassign $entry distance register
  puts [format "spares: %s within %.1f um of every register, farthest %s" $kind [expr {double($distance) / $dbu}] $register]
  if {$distance > $spare_distance_max * $dbu} {
    lappend beyond $kind
  }
}
if {[llength $beyond] > 0} {
  error "spares: registers farther than $spare_distance_max um from a spare of kind [join $beyond {, }]"
}
