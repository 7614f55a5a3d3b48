# five faults that the pin check must catch (west, east, north, south and ports)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc pin_shape {name} {
  set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc set_pin_shape {name layer x1 y1 x2 y2} {
  set bterm [$::block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
}

# two neighbouring camera pins swapped
set first [pin_shape {cam_tdata[0]}]
set second [pin_shape {cam_tdata[1]}]
set_pin_shape {cam_tdata[0]} {*}$second
set_pin_shape {cam_tdata[1]} {*}$first
puts "spoiled: cam_tdata\[0\] and cam_tdata\[1\] swapped"

# an egress pin moved 2 nm north, just past the tolerance
lassign [pin_shape isp_tvalid] layer x1 y1 x2 y2
set step [expr {round(0.002 * $dbu)}]
set_pin_shape isp_tvalid $layer $x1 [expr {$y1 + $step}] $x2 [expr {$y2 + $step}]
puts "spoiled: isp_tvalid moved 2 nm north"

# a time base pin dropped from M5 to M3 in place
set_pin_shape {ts_time[0]} M3 {*}[lrange [pin_shape {ts_time[0]}] 1 end]
puts "spoiled: ts_time\[0\] on M3"

# a port that no table has, east of the last south pin
lassign [pin_shape {scan_out[15]}] layer x1 y1 x2 y2
set shift [expr {round(2.0 * $dbu)}]
set net [odb::dbNet_create $block spare_in]
set bterm [odb::dbBTerm_create $net spare_in]
$bterm setIoType INPUT
$bterm setSigType SIGNAL
set_pin_shape spare_in $layer [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2
puts "spoiled: spare_in added on the south edge"
