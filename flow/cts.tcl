source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] scan.tcl]
stage_settings floorplan cts

read_db $::env(FLOW_INPUT_DB)
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer
read_modes
define_scenes
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# divider
# The axi mux gets its own lvt inverter from the divider's output, and the far readers of
# axi_phase go behind a buffer, so that the clock edge does not wait on their wire. The
# cells that placement put between the divider and the mux then drive nothing and go.
set mux_input [[$block findInst u_clock_reset.u_axi_mux.u_ao] findITerm B1]
set stale_net [$mux_input getNet]
set origin [net_driver $stale_net]
set inversions 0
while {[regexp {^(BUF|INV)} [[[$origin getInst] getMaster] getName] -> kind]} {
  incr inversions [expr {$kind eq "INV"}]
  set origin [net_driver [[[$origin getInst] findITerm A] getNet]]
}
set divider [$origin getInst]
if {![string match u_clock_reset.divider* [$divider getName]] || $inversions % 2 != 1} {
  error "the axi mux is not fed by the divider through an odd number of inverters"
}
$divider swapMaster [[ord::get_db] findMaster [regsub {_R$} [[$divider getMaster] getName] _L]]
$mux_input disconnect
while {$stale_net ne "NULL" && [llength [$stale_net getITerms]] == 1} {
  set cell [[lindex [$stale_net getITerms] 0] getInst]
  set next_net [[$cell findITerm A] getNet]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $stale_net
  set stale_net $next_net
}
set divider_net [$origin getNet]
set far_readers {}
foreach iterm [$divider_net getITerms] {
  if {![$iterm isOutputSignal] && ![string match u_clock_reset.divider* [[$iterm getInst] getName]]} {
    lappend far_readers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
if {[llength $far_readers] > 0} {
  insert_buffer -buffer_cell $divider_buffer -load_pins [get_pins $far_readers] \
    -buffer_name u_clock_reset.divider_phase_buffer -net_name u_clock_reset.divider_phase
}
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $divider_inverter] u_clock_reset.divider_clock_inverter]
set inverted_net [odb::dbNet_create $block u_clock_reset.divider_clock]
[$inverter findITerm A] connect $divider_net
[$inverter findITerm Y] connect $inverted_net
$mux_input connect $inverted_net
global_connect
puts "divider: [llength $far_readers] far readers buffered, the axi mux fed by its own inverter"

# clock switch
# The gates, the or, the root muxes and the divider are packed at the southwest corner
# with the flops that the pll pins clock, and fixed there once legal.
set switch_cells {}
set switch_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $switch_patterns {
    if {[string match $pattern $name]} {
      lappend switch_cells $inst
      break
    }
  }
  if {[$inst findITerm CLK] ne "NULL" && [lsearch -exact {pll_a pll_b} [clock_root $inst]] >= 0 && [lsearch -exact $switch_cells $inst] < 0} {
    lappend switch_flops $inst
  }
}
set core [$block getCoreArea]
set corner_x [expr {[$core xMin] + round([lindex $switch_offset 0] * $dbu)}]
set corner_y [expr {[$core yMin] + round([lindex $switch_offset 1] * $dbu)}]
foreach inst [concat $switch_cells $switch_flops] {
  $inst setPlacementStatus PLACED
  $inst setLocation $corner_x $corner_y
}
foreach gate {u_clock_reset.u_gate_a.u_icg u_clock_reset.u_gate_b.u_icg} {
  [$block findInst $gate] swapMaster [[ord::get_db] findMaster $switch_gate_master]
}
detailed_placement
foreach inst $switch_cells {
  $inst setPlacementStatus FIRM
  puts [format "switch %-45s %-24s %7.2f %7.2f" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] {expr {double($value) / $dbu}}]]
}
puts "clock switch: [llength $switch_cells] cells fixed, [llength $switch_flops] flops beside them"

# scan enable and test mode
# Both are held by case analysis in every mode, so their trees are built with it lifted,
# and the constraints are read again before the clock tree.
release_constant_ports
estimate_parasitics -placement
repair_design
read_modes
puts "scan_en: [llength [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]]]] pins on the port's net"

# Timing repair sees only slack on these constant trees, and sized their cells down to
# HB1xp67 and INVxp67 to make room for hold cells, which broke the slew limit at sign-off.
# Their cells are kept until the slew repair on global routes.
puts "constant trees: [keep_constant_trees 1] cells kept"

# port buffers
# buffer_ports leaves out the inputs under case analysis (test_mode, scan_en and the resets
# in shift), so every input whose net still reaches a cell other than a buffer gets one here.
buffer_ports -buffer_cell $port_buffer
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $unbuffered_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set box [$bterm getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -location $location -buffer_name port_buffer
    incr port_buffers
  }
}
# the repairs would otherwise size some of them into inverters or take them out
set port_cells 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $unbuffered_ports} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
      incr port_cells
    }
  }
}
detailed_placement
puts "port buffers: $port_buffers inputs buffered beside buffer_ports, $port_cells buffers kept"

# register group gates
# A gate that drives its registers as a leaf buffer would keeps its branch as short as the
# free ones, so the tree needs no further level to balance it. Each gate outside the clock
# switch and the SRAM banks takes the slvt master that its fanout calls for.
set group_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clock_reset.* [$inst getName]]} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]]
  set drives_macro 0
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  if {$drives_macro} {
    continue
  }
  foreach {fanout master} $group_gate_masters {
    if {[llength $loads] <= $fanout} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      break
    }
  }
  incr group_gates
}
puts "group gates: $group_gates sized by fanout"

# clock pins hung on the tree once it is built
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers, so their pins go back on their gates' outputs afterwards. The divider is clocked
# from the root, so that axi_clk, which starts at its output, arrives with core_clk. The switch
# flops share their gate's clock pin, so the gate enables see no skew.
set core_root [[$block findInst u_clock_reset.u_core_mux.u_ao] findITerm Y]
set late_pins {}
foreach macro [macro_instances] {
  set pin [$macro findITerm clk]
  lappend late_pins $pin [net_driver [$pin getNet]]
}
foreach inst $switch_flops {
  set gate [expr {[clock_root $inst] eq "pll_a" ? "u_clock_reset.u_gate_a.u_icg" : "u_clock_reset.u_gate_b.u_icg"}]
  lappend late_pins [$inst findITerm CLK] [[$block findInst $gate] findITerm CLK]
}

lappend late_pins [$divider findITerm CLK] $core_root

foreach {pin reference} $late_pins {
  $pin disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -max_slew $clock_max_slew -apply_ndr none -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter

foreach {pin reference} $late_pins {
  $pin connect [$reference getNet]
}
puts "hung on the tree: [expr {[llength $late_pins] / 2}] clock pins"

# pll root buffers
# The buffer on each pll pin drives its switch gate, and its rise and fall delays count into
# the phase at the root test mux, so its master is set and kept.
foreach gate {u_clock_reset.u_gate_a.u_icg u_clock_reset.u_gate_b.u_icg} {
  set driver [net_driver [[[$block findInst $gate] findITerm CLK] getNet]]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "the clock of $gate is not driven by a buffer of the tree"
  }
  set root [$driver getInst]
  $root swapMaster [[ord::get_db] findMaster $pll_root_buffer]
  $root setDoNotTouch 1
  puts "pll root buffer [$root getName]: $pll_root_buffer"
}

# bank clock gates
# Each bank gate was balanced as a leaf of the tree, so its SRAM was clocked a gate delay
# after the registers. The gate moves up to the net that feeds its leaf buffer, and is sized
# for the SRAM's clock pin, so that the SRAM is clocked with the registers.
foreach macro [macro_instances] {
  set gate [[net_driver [[$macro findITerm clk] getNet]] getInst]
  set gate_clock [$gate findITerm CLK]
  set leaf [[net_driver [$gate_clock getNet]] getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} {
    error "the clock gate of [$macro getName] is not fed by a buffer of the tree"
  }
  set upper_net [[$leaf findITerm A] getNet]
  $gate_clock disconnect
  $gate_clock connect $upper_net
  $gate swapMaster [[ord::get_db] findMaster $bank_gate_master]
  puts "bank gate [$gate getName]: moved from [$leaf getName] to [$upper_net getName]"
}

# scan clock into the smaller trees
# In shift every tree starts at scan_clk, and at FF the receive, time base and axi trees were
# clocked 80 to 135 ps before the core_clk tree, so each path from them into a core_clk register
# needed hold cells in shift alone (1,750 on release 1.1). A chain of buffers on the scan_clk
# input of each of their test muxes brings their mean arrival to the core_clk tree's. The
# functional clocks don't pass through it. Every scan chain starts on a core_clk flop, whose
# clock then comes at the mean arrival that scan_in is timed against.
read_modes_after_tree
estimate_parasitics -placement
set_mode shift
set tree_arrivals {}
dict for {pin time} [dict get [::clock_arrival::sinks scan_clk] shift_fast] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[$inst findITerm CLK] ne "NULL"} {
    dict lappend tree_arrivals [clock_root $inst] $time
  }
}
set tree_means [dict map {root times} $tree_arrivals {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]

proc fast_arrival {pin} {
  with_output_to_variable text {report_arrival -scene shift_fast -digits 3 [get_pins $pin]}
  if {![regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no scan_clk arrival at $pin"
  }
  expr {($early + $late) / 2}
}

set core_mean [dict get $tree_means u_clock_reset.u_core_mux.u_ao]
# The wrapper's clk1 pin (A1 of its AO22) is the scan_clk input. The tree builder may buffer
# scan_clk on its way there, so the pin is taken by name and its arrival shows the clock.
foreach mux $shift_delayed_muxes {
  set input $mux/A1
  fast_arrival $input
  set gap [expr {$core_mean - [dict get $tree_means $mux]}]
  if {$gap < $shift_delay_min_gap} {
    puts [format "scan_clk into %s: no cells, %.1f ps before the core_clk tree at FF" $mux $gap]
    continue
  }
  set start [fast_arrival $mux/Y]
  set added 0.0
  set cells 0
  set location [[$block findInst $mux] getLocation]
  while {$cells < $shift_delay_max_cells} {
    set step [expr {$cells == 0 ? 0.0 : $added / $cells}]
    if {$cells > 0 && $added + $step / 2 > $gap} {
      break
    }
    insert_buffer -load_pins [get_pins $input] -buffer_cell $shift_delay_cell -buffer_name shift_delay \
      -net_name shift_delay -location [lmap value $location {expr {double($value) / $dbu}}]
    incr cells
    estimate_parasitics -placement
    set added [expr {[fast_arrival $mux/Y] - $start}]
  }
  puts [format "scan_clk into %s: %d cells, %.1f ps of %.1f ps at FF" $mux $cells $added $gap]
}
foreach inst [$block getInsts] {
  if {[string match shift_delay* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set_mode [lindex $modes 0]
detailed_placement

# double width and spacing on the nets that feed only other tree cells
create_ndr -name clock_trunk -width [list $clock_trunk_layers *2] -spacing [list $clock_trunk_layers *2]
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  set cells_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      set cells_only 0
    }
  }
  if {$loads > 0 && $cells_only && [llength [$net getBTerms]] == 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "clock trunk: $trunk_nets nets with the double rule"

read_modes_after_tree
estimate_parasitics -placement
report_scenes tree
report_clocks tree
report_flavours tree
write_stage tree

repair_design
repair_timing_to_margin -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
check_supplies

estimate_parasitics -placement
report_scenes cts
report_clocks cts
set slvt_share [report_flavours cts]
if {$slvt_share > $slvt_share_max} {
  error [format "slvt cells are %.1f%% after repair, over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]
}
write_stage cts
