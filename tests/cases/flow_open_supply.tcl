# one tap cell loses its ground
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    [$inst findITerm VSS] disconnect
    break
  }
}
