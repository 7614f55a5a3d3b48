# A spoiled copy of a timing view: the setup arcs of isp_tready 20 ps longer, the hold arc
# of axi_arvalid gone, and the late delays to axi_irq 15 ps longer.
# Usage: tclsh view_spoiled.tcl VIEW.lib SPOILED.lib
lassign $argv source target
set channel [open $source]
set lines [split [read -nonewline $channel] \n]
close $channel

# adds a time to every number in the quoted rows of a line
proc shift {line amount} {
  set result ""
  while {[regexp -indices {"([-0-9.,eE+]+)"} $line -> range]} {
    lassign $range first last
    set numbers [join [lmap value [split [string range $line $first $last] ,] {expr {$value + $amount}}] ,]
    append result [string range $line 0 [expr {$first - 1}]] $numbers
    set line [string range $line [expr {$last + 1}] end]
  }
  return $result$line
}

# the timing groups as {first last} line ranges, with the pin that holds each
set groups {}
set pin ""
set depth 0
set start -1
for {set number 0} {$number < [llength $lines]} {incr number} {
  set line [lindex $lines $number]
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*timing\(\) \{} $line]} {
    set start $number
    set depth 0
  }
  if {$start >= 0} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      lappend groups [list $pin $start $number]
      set start -1
    }
  }
}

set dropped {}
set shifted {}
foreach group $groups {
  lassign $group pin first last
  set text [join [lrange $lines $first $last] \n]
  if {$pin eq "axi_arvalid" && [string match {*timing_type : hold_rising*} $text]} {
    lappend dropped $first $last
    puts "spoiled: the hold arc of axi_arvalid removed"
  } elseif {$pin eq "isp_tready" && [string match {*timing_type : setup_rising*} $text]} {
    lappend shifted $first $last 20
    puts "spoiled: the setup arc of isp_tready 20 ps longer"
  } elseif {$pin eq "axi_irq" && [string match {*timing_type : rising_edge*} $text] && ![string match {*sdf_cond*} $text]} {
    lappend shifted $first $last 15
    puts "spoiled: the late delays to axi_irq 15 ps longer"
  }
}

# a table's values start on the values line and go on in quoted rows
foreach {first last amount} $shifted {
  for {set number $first} {$number <= $last} {incr number} {
    set line [lindex $lines $number]
    if {[regexp {^\s*(values\(|")} $line]} {
      set lines [lreplace $lines $number $number [shift $line $amount]]
    }
  }
}
foreach {last first} [lreverse $dropped] {
  set lines [lreplace $lines $first $last]
}

set channel [open $target w]
puts $channel [join $lines \n]
close $channel
