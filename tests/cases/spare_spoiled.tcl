# faults that the spare check must catch: a spare removed, an output driving a function net,
# an input left open, a group in a macro halo and out of its row, a spare input on a clock
# net, a flop on a chain, and the groups around one register moved away
set dbu [$block getDbUnitsPerMicron]

# spare cells by group, made free to change
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
    $inst setDoNotTouch 0
    dict lappend members [scan $number %d] $inst
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

proc group_cells {group} {
  dict get $::members $group
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# cells of a group abutted from a place, in their order
proc move_group {cells x y status} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr x [[$inst getMaster] getWidth]
  }
}

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFFASRHQN|DFFHQN)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend registers $inst
    if {![info exists function] && [$inst findITerm SI] ne "NULL"} {
      set function $inst
    }
  }
}
set groups [lsort -integer [dict keys $members]]
if {[llength $groups] < 8} {
  error "spoil: [llength $groups] spare groups"
}

# the register whose second nearest group is farthest loses every group that could serve it
set group_centres {}
foreach group $groups {
  set sum_x 0
  set sum_y 0
  set cells [group_cells $group]
  foreach inst $cells {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  lappend group_centres $group [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]
}
set loneliest -1
foreach inst $registers {
  lassign [centre $inst] x y
  set distances [lsort -integer [lmap {group gx gy} $group_centres {expr {abs($gx - $x) + abs($gy - $y)}}]]
  if {[lindex $distances 1] > $loneliest} {
    set loneliest [lindex $distances 1]
    set lonely $inst
    set lonely_place [list $x $y]
  }
}
lassign $lonely_place lonely_x lonely_y
# a group whose centre lies farther than the limit and half a group's width can't serve
# the register, and 10 um covers that half width
set reach [expr {round(($spare_distance_max + 10.0) * $dbu)}]
set moved {}
foreach {group gx gy} $group_centres {
  if {abs($gx - $lonely_x) + abs($gy - $lonely_y) <= $reach} {
    lappend moved $group
  }
}

# away to the farthest core corner outside the macro halos and the root square
set core [$block getCoreArea]
set inset [expr {round(($spare_root_clearance + 5.0) * $dbu)}]
set far {}
set far_distance -1
foreach {x y} [list [expr {[$core xMin] + $inset}] [expr {[$core yMin] + $inset}] \
    [expr {[$core xMax] - $inset}] [expr {[$core yMin] + $inset}] \
    [expr {[$core xMin] + $inset}] [expr {[$core yMax] - $inset}] \
    [expr {[$core xMax] - $inset}] [expr {[$core yMax] - $inset}]] {
  set clear 1
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && $x > [$box xMin] - $inset && $x < [$box xMax] + $inset &&
        $y > [$box yMin] - $inset && $y < [$box yMax] + $inset} {
      set clear 0
    }
  }
  set distance [expr {abs($x - $lonely_x) + abs($y - $lonely_y)}]
  if {$clear && $distance > $far_distance} {
    set far [list $x $y]
    set far_distance $distance
  }
}
if {$far eq ""} {
  error "spoil: no clear core corner"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
foreach group $moved {
  lassign $far x y
  move_group [group_cells $group] $x [expr {$y + $index * $row_height}] FIRM
  incr index
}
puts [format "spoiled: %s %s moved %.1f um away from %s" [expr {[llength $moved] > 1 ? "groups" : "group"}] \
  [join [lmap group $moved {format %02d $group}] {, }] \
  [expr {double($far_distance) / $dbu}] [string map {\\ ""} [$lonely getName]]]

# the other faults on groups that stay in place
set others [lmap group $groups {
  if {$group in $moved} continue
  set group
}]
lassign $others removed driving untied halo clocked chained

# a spare removed
set inst [$block findInst [format "spare_%02d_xor2_0" $removed]]
puts "spoiled: [$inst getName] removed"
odb::dbInst_destroy $inst

# an output on a function net
set function_net [[$function findITerm QN] getNet]
set inst [$block findInst [format "spare_%02d_nand2_0" $driving]]
[$inst findITerm Y] connect $function_net
puts "spoiled: [$inst getName]/Y drives [$function_net getName]"

# an input left open
set inst [$block findInst [format "spare_%02d_nor2_1" $untied]]
[$inst findITerm B] disconnect
puts "spoiled: [$inst getName]/B left open"

# a group in a bank's halo, placed and over two rows
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $line_bank_master} {
    set bank [$inst getBBox]
    break
  }
}
set cells [group_cells $halo]
set width [tcl::mathop::+ {*}[lmap inst $cells {[$inst getMaster] getWidth}]]
move_group $cells [expr {[$bank xMin] - $dbu - $width}] [expr {[$bank yMin] + 10 * $dbu}] PLACED
[lindex $cells 0] setLocation [expr {[$bank xMin] - $dbu - $width}] [expr {[$bank yMin] + 10 * $dbu + $row_height}]
puts [format "spoiled: group %02d moved into the halo of a line bank, placed and split over two rows" $halo]

# a spare input on a clock net
set clock_net [[$function findITerm CLK] getNet]
set iterm [[$block findInst [format "spare_%02d_buf_0" $clocked]] findITerm A]
$iterm disconnect
$iterm connect $clock_net
puts [format "spoiled: spare_%02d_buf_0/A on the clock net %s" $clocked [$clock_net getName]]

# a spare flop on a chain
set chain_net [[$function findITerm SI] getNet]
set iterm [[$block findInst [format "spare_%02d_flop_0" $chained]] findITerm SI]
$iterm disconnect
$iterm connect $chain_net
puts [format "spoiled: spare_%02d_flop_0/SI on the chain net %s" $chained [$chain_net getName]]
