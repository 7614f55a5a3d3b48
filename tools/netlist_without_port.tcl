# tclsh netlist_without_port.tcl PORT IN OUT copies the netlist IN to OUT, with the
# output PORT turned into an inner wire
lassign $argv port source target
set in [open $source]
set text [read $in]
close $in

# the port list ends at the first closing parenthesis of the module header
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
regsub "(\[(,\]\\s*)$port\\s*," $header {\1} header
regsub ",\\s*$port\\s*\\)" $header ")" header
set text "$header[string range $text [expr {$header_end + 1}] end]"
regsub -line "^(\\s*)output(\\s+\\\[\\d+:\\d+\\\])?\\s+$port;" $text "\\1wire\\2 $port;" text

set out [open $target w]
puts -nonewline $out $text
close $out
