# A spoiled copy of the abstract: isp_tready moved 0.96 um along its edge, axi_arvalid on
# M4 in place of its own layer, VSS without its M8 straps, and an obstruction on M8.
# Usage: tclsh abstract_spoiled.tcl ABSTRACT.lef SPOILED.lef
lassign $argv source target
set channel [open $source]
set lines [split [read -nonewline $channel] \n]
close $channel

set spoiled {}
set removed 0
set pin ""
set layer ""
foreach line $lines {
  if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
  } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    if {$pin eq "axi_arvalid"} {
      set line [regsub {LAYER \S+} $line {LAYER M4}]
      puts "spoiled: axi_arvalid on M4"
    }
  } elseif {[regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;} $line -> head x1 y1 x2 y2]} {
    if {$pin eq "isp_tready"} {
      set line "$head$x1 [expr {$y1 + 0.96}] $x2 [expr {$y2 + 0.96}] ;"
      puts "spoiled: isp_tready moved by 0.96 um"
    } elseif {$pin eq "VSS" && $layer eq "M8"} {
      incr removed
      continue
    }
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    lappend spoiled $line "    LAYER M8 ;" "     RECT  0 0 10 10 ;"
    puts "spoiled: an obstruction on M8"
    continue
  }
  lappend spoiled $line
}

puts "spoiled: $removed VSS shape(s) on M8 removed"

set channel [open $target w]
puts $channel [join $spoiled \n]
close $channel
