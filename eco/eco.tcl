source [file join [file dirname [info script]] .. flow modes.tcl]
stage_settings cts route finish eco
source [file join [file dirname [info script]] settings.tcl]

read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]
set out $::env(FLOW_OUT)
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer
read_modes
define_scenes
read_modes_after_tree
set_routing_layers -signal $signal_layers -clock $clock_layers

# netlist of the released layout, for the planner
set dump [open [file join $out masters.txt] w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $dump "M\t[$master getName]\t[$master getType]"
    foreach mterm [$master getMTerms] {
      set kind [$mterm getSigType]
      if {$kind ni {POWER GROUND}} {
        set kind [$mterm getIoType]
      }
      puts $dump "P\t[$master getName]\t[$mterm getName]\t$kind"
    }
  }
}
close $dump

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

set dump [open [file join $out released.txt] w]
foreach inst [$block getInsts] {
  puts $dump "I\t[$inst getName]\t[[$inst getMaster] getName]\t[$inst getPlacementStatus]\t[$inst isDoNotTouch]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      puts $dump "P\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]"
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {POWER GROUND}} {
    puts $dump "T\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
  }
}
close $dump

exec python3 [file join [file dirname [info script]] plan.py] $::env(ECO_RELEASED_NETLIST) \
  $::env(ECO_NETLIST) [file join $out released.txt] [file join $out masters.txt] \
  [file join $out plan.tcl] [file join $out plan.txt] {*}$slow_libs >@ stdout 2>@ stderr

# the edit, on the released placement and routes
extract_for_timing $extraction_rules
remove_fillers
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept [$inst getName]
  }
}
set nets_before [net_pins $block]
set released_cells {}
foreach inst [$block getInsts] {
  dict set released_cells [$inst getName] 1
}
set untouched_before {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend untouched_before [$inst getName]
  }
}
set untouched_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend untouched_nets [$net getName]
  }
}
global_route -start_incremental

set added {}
set removed {}
proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin"
  }
  return $iterm
}
proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}
proc eco_cell {name master_name} {
  global added
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  lappend added [odb::dbInst_create [ord::get_db_block] $master $name]
}
proc eco_connect {inst_name pin net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  [find_iterm $inst_name $pin] connect $net
}
proc eco_disconnect {inst_name pin} {
  [find_iterm $inst_name $pin] disconnect
}
proc eco_remove {inst_name} {
  global removed
  set inst [[ord::get_db_block] findInst $inst_name]
  lappend removed [list $inst_name [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst isDoNotTouch]} {
    error "eco: $inst_name is dont_touch"
  }
  odb::dbInst_destroy $inst
}
source [file join $out plan.tcl]

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect

# new cells start at the centre of the cells that they connect to, and the legalizer moves
# only them
set pending $added
for {set round 0} {[llength $pending] > 0 && $round < 10} {incr round} {
  set waiting {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
  set pending $waiting
}
if {[llength $pending] > 0} {
  error "eco: [llength $pending] new cells have no placed neighbour"
}
detailed_placement

# timing repair only on the nets that the edit touched and on the new cells
set touched {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [dict size $touched] nets touched"
foreach net [$block getNets] {
  $net setDoNotTouch [expr {![dict exists $touched [$net getName]]}]
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch [expr {[lsearch -exact $added $inst] < 0}]
}
report_scenes edited
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
detailed_placement
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach name $untouched_before {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $untouched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
foreach name $kept {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# routes again for every net whose pins changed
set rerouted {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set rerouted $name [$block findNet $name]
  }
}
puts "eco: [dict size $rerouted] nets to route again"
set listing [open [file join $out rerouted.txt] w]
dict for {name net} $rerouted {
  puts $listing $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $listing
global_route -end_incremental
filler_placement $filler_masters
global_connect
detailed_route -output_drc [file join $out eco_drc.rpt] -droute_end_iter $route_end_iteration
set violations [mend_route_markers]
puts "router violations after the eco: $violations"
if {$violations > 0} {
  error "$violations router violations remain"
}
puts "antenna faults after the eco: [check_antennas -report_file [file join $out antenna.rpt]]"

# cells added and removed, for the record and the sign-off exceptions
set listing [open [file join $out cells.txt] w]
foreach inst [$block getInsts] {
  if {![dict exists $released_cells [$inst getName]] && ![string match *FILLER* [[$inst getMaster] getName]]
      && ![string match DECAP* [[$inst getMaster] getName]]} {
    puts $listing "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
}
foreach entry $removed {
  puts $listing "removed [join $entry]"
}
close $listing

# the scan chains without the removed flops
set removed_names {}
foreach entry $removed {
  dict set removed_names [lindex $entry 0] 1
}
set chains [open $::env(ECO_SCAN_CHAINS)]
set listing [open [file join $out scan_chains.txt] w]
while {[gets $chains line] >= 0} {
  if {![dict exists $removed_names [lindex [split $line " "] 1]]} {
    puts $listing $line
  }
}
close $chains
close $listing

check_placement
write_stage eco
