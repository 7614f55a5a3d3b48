# the strap vias of one ground rail are taken off but for its westmost, so that the rest of
# the rail is fed only along itself
set net [[ord::get_db_block] findNet $supply_ground]
set rail {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getWireShapeType] eq "FOLLOWPIN" && [[$box getTechLayer] getName] eq "M2"} {
      if {$rail eq "" || [$box getDX] > [$rail getDX]} {
        set rail $box
      }
    }
  }
}
set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
set feeds {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] via_x via_y
      if {$via_y == $y && [[$via getBottomLayer] getName] eq "M2"} {
        lappend feeds [list $via_x $box]
      }
    }
  }
}
foreach feed [lrange [lsort -integer -index 0 $feeds] 1 end] {
  odb::dbSBox_destroy [lindex $feed 1]
}
