# A spoiled copy of the abstract: every outline statement changed, isp_tready moved 0.96 um
# along its edge, one VSS strap across the die moved 0.96 um, axi_arvalid removed, axi_irq an input
# and pll_a a clock pin.
# Usage: tclsh dropin_spoiled.tcl ABSTRACT.lef SPOILED.lef
lassign $argv source target
set channel [open $source]
set lines [split [read -nonewline $channel] \n]
close $channel

set spoiled {}
set done {}
set pin ""
set macro ""
foreach line $lines {
  if {[regexp {^(\s*)MACRO (\S+)} $line -> indent macro]} {
    set line "${indent}MACRO ${macro}_spoiled"
    lappend done macro
  } elseif {$macro ne "" && [regexp "^(\\s*)END $macro\\s*\$" $line -> indent]} {
    set line "${indent}END ${macro}_spoiled"
  } elseif {[regexp {^(\s*)FOREIGN (\S+) } $line -> indent name]} {
    set line "${indent}FOREIGN $name 0.054 0 ;"
    lappend done foreign
  } elseif {[regexp {^(\s*)CLASS BLOCK ;} $line -> indent]} {
    set line "${indent}CLASS BLOCK BLACKBOX ;"
    lappend done class
  } elseif {[regexp {^(\s*)SIZE (\S+) BY (\S+) ;} $line -> indent width height]} {
    lappend spoiled "${indent}SIZE [format %.3f [expr {$width + 0.054}]] BY $height ;" \
      "${indent}ORIGIN 0 0.27 ;" "${indent}SYMMETRY X Y ;" "${indent}SITE asap7sc7p5t ;"
    lappend done size origin symmetry site
    continue
  } elseif {[regexp {^\s*PIN (\S+)} $line -> pin]} {
  } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
    set pin ""
    if {$name eq "axi_arvalid"} {
      lappend done removed
      continue
    }
  } elseif {[regexp {^(\s*)DIRECTION OUTPUT ;} $line -> indent] && $pin eq "axi_irq"} {
    set line "${indent}DIRECTION INPUT ;"
    lappend done direction
  } elseif {[regexp {^(\s*)USE SIGNAL ;} $line -> indent] && $pin eq "pll_a"} {
    set line "${indent}USE CLOCK ;"
    lappend done use
  } elseif {[regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;} $line -> head x1 y1 x2 y2]} {
    if {$pin eq "isp_tready"} {
      set line "$head$x1 [format %.3f [expr {$y1 + 0.96}]] $x2 [format %.3f [expr {$y2 + 0.96}]] ;"
      lappend done signal
    } elseif {$pin eq "VSS" && "supply" ni $done && $y2 - $y1 > 100} {
      set line "$head[format %.3f [expr {$x1 + 0.96}]] $y1 [format %.3f [expr {$x2 + 0.96}]] $y2 ;"
      lappend done supply
      puts "spoiled: VSS strap $x1 $y1 $x2 $y2 moved by 0.96 um in x"
    } elseif {$pin eq "VSS" && "supply" ni $done && $x2 - $x1 > 100} {
      set line "$head$x1 [format %.3f [expr {$y1 + 0.96}]] $x2 [format %.3f [expr {$y2 + 0.96}]] ;"
      lappend done supply
      puts "spoiled: VSS strap $x1 $y1 $x2 $y2 moved by 0.96 um in y"
    }
  }
  if {$pin ne "axi_arvalid"} {
    lappend spoiled $line
  }
}

set wanted {macro foreign class size origin symmetry site removed direction use signal supply}
set missed [lmap item $wanted {expr {$item in $done ? [continue] : $item}}]
if {[llength $missed]} {
  puts "spoiled: not found in $source: $missed"
  exit 1
}
puts "spoiled: $macro renamed, FOREIGN, CLASS and SIZE changed, ORIGIN, SYMMETRY and SITE added"
puts "spoiled: isp_tready moved by 0.96 um, axi_arvalid removed, axi_irq an input, pll_a a clock pin"

set channel [open $target w]
puts $channel [join $spoiled \n]
close $channel
