# tclsh scan_broken_chain.tcl NETLIST CHAIN_LIST OUTPUT [CHAIN] ties low the scan input
# of one flop halfway along a chain, as an open or a missed stitch would leave it
lassign $argv netlist_path chain_path output_path chain
if {$chain eq ""} {
  set chain 7
}

set file [open $chain_path]
set members {}
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] eq $chain} {
    lappend members [string map {\\ ""} [lindex [split $line] 1]]
  }
}
close $file

set file [open $netlist_path]
set text [read $file]
close $file

# the first flop with a scan input from the middle of the chain on
foreach name [lrange $members [expr {[llength $members] / 2}] end] {
  set start [string first "\\$name " $text]
  if {$start < 0} {
    continue
  }
  set end [string first ";" $text $start]
  set instance [string range $text $start $end]
  if {[regexp -indices {\.SI\(([^)]*)\)} $instance -> net]} {
    lassign $net first last
    set text [string replace $text [expr {$start + $first}] [expr {$start + $last}] "1'b0"]
    puts "chain $chain broken at $name"
    set file [open $output_path w]
    puts -nonewline $file $text
    close $file
    exit 0
  }
}
puts stderr "no flop with a scan input found on chain $chain"
exit 1
