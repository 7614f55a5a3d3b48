# four faults that the floorplan check must catch (orientation, keep_out, pin_sides
# and scan_chains)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a line bank turned back to R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $line_bank_master && [regexp {g_cam\W*3\W} [$inst getName]]} {
    set bank $inst
  }
}
$bank setPlacementStatus PLACED
$bank setOrient R0

# a cell dropped next to the bank, inside its halo
set box [$bank getBBox]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set flop $inst
    break
  }
}
$flop setLocation [expr {[$box xMin] - $dbu}] [expr {[$box yMin] + 10 * $dbu}]

# an egress pin moved to the north edge
set bterm [$block findBTerm {isp_tdata[0]}]
set bpin [lindex [$bterm getBPins] 0]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
set die [$block getDieArea]
odb::dbBox_create $bpin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - 100}] [expr {[$die xMax] / 2 + 24}] [$die yMax]
$bpin setPlacementStatus PLACED

# a chain cut open
[$flop findITerm SI] disconnect
