# CHECK_SETTINGS, CHECK_DEF and CHECK_CORNER name the flow settings, the final layout and
# the Liberty corner
source $::env(CHECK_SETTINGS)
set corner $::env(CHECK_CORNER)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# CHECK_SPOIL names a case that spoils the design before the measurement
proc spoil {} {
  if {[info exists ::env(CHECK_SPOIL)] && $::env(CHECK_SPOIL) ne ""} {
    uplevel #0 [list source $::env(CHECK_SPOIL)]
  }
}

set results {}
proc judge {item ok text} {
  lappend ::results $ok
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $text"
}

proc finish {} {
  set failed [llength [lsearch -all -exact $::results 0]]
  if {$failed > 0 || [llength $::results] == 0} {
    puts "FAIL $failed of [llength $::results] check(s)"
    exit 1
  }
  puts "PASS all [llength $::results] checks"
}
