# camera index from the instance path, g_cam[c] in any flattened spelling
proc camera_index {inst} {
  if {![regexp {g_cam\W*(\d+)} [$inst getName] -> index]} {
    error "no camera index in [$inst getName]"
  }
  return $index
}

proc by_camera {a b} {
  expr {[camera_index $a] - [camera_index $b]}
}

proc by_name {a b} {
  string compare [$a getName] [$b getName]
}

# place_macro puts the pins on routing tracks, which can push a flush macro a few nm past
# the core edge. Such a macro is stepped back inside by whole pitches of its pin layer.
proc place_inside_core {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {double([[[ord::get_db_tech] findLayer $::macro_pin_layer] getPitch]) / $dbu}]
  for {set try 0} {$try < 3} {incr try} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set over_x [expr {double([$box xMax] - [$core xMax]) / $dbu}]
    set over_y [expr {double([$box yMax] - [$core yMax]) / $dbu}]
    if {$over_x <= 0 && $over_y <= 0} {
      return
    }
    set x [expr {$x - max(0, ceil($over_x / $pitch)) * $pitch}]
    set y [expr {$y - max(0, ceil($over_y / $pitch)) * $pitch}]
  }
  error "[$inst getName] does not fit inside the core"
}

set line_banks [lsort -command by_camera [macro_instances $line_bank_master]]
set store_banks [lsort -command by_name [macro_instances $store_bank_master]]
if {[llength $line_banks] != 8 || [llength $store_banks] != 2} {
  error "expected 8 line banks and 2 store banks, found [llength $line_banks] and [llength $store_banks]"
}

# Line banks in four back-to-back pairs, flush with the north and east core edges.
# Every bank is flipped top to bottom, so that clk, ce_in, we_in and addr_in lie at the
# channel bottom next to the south band. The west bank of a pair is also mirrored, so
# that its pins face the channel.
set pair_width [expr {2 * $bank_width + $bank_channel}]
set array_left [expr {$core_right - $array_width}]
set array_bottom [expr {$core_top - $bank_height}]
for {set pair 0} {$pair < 4} {incr pair} {
  set west_bank [lindex $line_banks [expr {2 * $pair}]]
  set east_bank [lindex $line_banks [expr {2 * $pair + 1}]]
  set west_x [expr {$array_left + $pair * $pair_width}]
  set east_x [expr {$west_x + $bank_width + $bank_channel}]
  place_inside_core $west_bank $west_x $array_bottom R180
  place_inside_core $east_bank $east_x $array_bottom MX
}

# store banks stacked against the array's west side, pins facing the west region
set store_master [[ord::get_db] findMaster $store_bank_master]
set store_width [expr {double([$store_master getWidth]) / $dbu}]
set store_height [expr {double([$store_master getHeight]) / $dbu}]
set store_left [expr {$array_left - $store_width}]
set next_top $core_top
foreach bank $store_banks {
  place_inside_core $bank $store_left [expr {$next_top - $store_height}] R0
  # a halo between the two banks, since the lowest pin of the upper bank lies 48 nm above
  # its edge, where no wire clears the lower bank's obstruction
  set next_top [expr {double([[$bank getBBox] yMin]) / $dbu - $macro_halo}]
}

foreach macro [concat $line_banks $store_banks] {
  $macro setPlacementStatus FIRM
  set box [$macro getBBox]
  puts [format "macro %-45s %-5s %8.3f %8.3f" [$macro getName] [$macro getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
