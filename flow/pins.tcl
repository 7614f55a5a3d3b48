# ports of a bus in bit order, or one port
proc ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
      set base $name
      set bit 0
      regexp {^(.*)\[(\d+)\]$} $name -> base bit
      lappend found [list $base $bit $name]
    }
  }
  if {[llength $found] == 0} {
    error "no port matches $pattern"
  }
  return [lmap entry [lsort -index 0 [lsort -integer -index 1 $found]] {lindex $entry 2}]
}

# spreads the pins evenly from one point of an edge to another, in list order
proc place_edge_pins {edge names from to} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $names]
  set step [expr {$count > 1 ? double($to - $from) / ($count - 1) : 0.0}]
  if {abs($step) < $::pin_pitch_min && $count > 1} {
    error "$count pins on the $edge edge need [expr {$count * $::pin_pitch_min}] um, have [expr {abs($to - $from)}]"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    switch $edge {
      west  { set layer $::pin_layer_horizontal; set location [list 0 $along] }
      east  { set layer $::pin_layer_horizontal; set location [list [expr {double([$die xMax]) / $dbu}] $along] }
      north { set layer $::pin_layer_vertical; set location [list $along [expr {double([$die yMax]) / $dbu}]] }
      south { set layer $::pin_layer_vertical; set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set die_height [expr {$core_top + $core_margin}]

# west: camera ingress, camera 0 at the north end, with the rx clock and reset in the middle
set west_pins {}
for {set camera 0} {$camera < 8} {incr camera} {
  if {$camera == 4} {
    lappend west_pins rx_clk rx_rst_n
  }
  foreach name {cam_tvalid cam_tuser cam_tlast cam_tready} {
    lappend west_pins "$name\[$camera\]"
  }
  for {set bit 0} {$bit < 24} {incr bit} {
    lappend west_pins "cam_tdata\[[expr {24 * $camera + $bit}]\]"
  }
}
place_edge_pins west $west_pins [expr {$die_height - $pin_corner_gap}] $pin_corner_gap

# east, south of the array: ISP egress, its clock in the middle of the bus
set egress_data [concat [ports isp_tdata*] [ports isp_tdest*]]
set middle [expr {[llength $egress_data] / 2}]
set east_pins [concat [ports isp_tready] [ports isp_tvalid] [ports isp_tlast] [ports isp_tuser] \
  [lrange $egress_data 0 [expr {$middle - 1}]] [ports isp_clk] [lrange $egress_data $middle end]]
place_edge_pins east $east_pins $pin_corner_gap [expr {$array_bottom + $core_margin - $pin_corner_gap}]

# north, west of the array: time base and triggers, then the register interface
set north_pins [concat [ports ts_clk] [ports ts_rst_n] [ports ts_time*] [ports fsync*] \
  [ports axi_clk_out] [ports axi_irq] \
  [ports axi_aw*] [ports axi_w*] [ports axi_b*] [ports axi_ar*] [ports axi_r*]]
place_edge_pins north $north_pins $pin_corner_gap [expr {$array_left - $pin_corner_gap}]

# south, from the west corner: the clock sources, then reset and test
set south_pins [concat [ports pll_a] [ports pll_b] [ports scan_clk] [ports rst_n] [ports test_mode] \
  [ports scan_en] [ports scan_in*] [ports scan_out*]]
place_edge_pins south $south_pins $pin_corner_gap [expr {$pin_corner_gap + $pin_pitch * ([llength $south_pins] - 1)}]

# every port has its edge
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without an edge: $unplaced"
}
