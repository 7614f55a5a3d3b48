# CHECK_SDC and CHECK_MODE name the mode's constraints, and CHECK_SPEF the layout's
# parasitics where they were extracted
source [file join [file dirname [info script]] layout_read.tcl]
set mode $::env(CHECK_MODE)

# constraints as after the tree, with every clock propagated
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# parasitics after the constraints, since a load set after a SPEF is timed wrongly until it is read again
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "read from [file tail $::env(CHECK_SPEF)]"
} elseif {$routed} {
  # the extraction only fills the database, so the timer gets it back through a SPEF
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
  set spef [file join [file dirname $::env(CHECK_OUT)] [file rootname [file tail $::env(CHECK_OUT)]].spef]
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routed wires"
} else {
  source [file join $kit_dir setRC.tcl]
  estimate_parasitics -placement
  set parasitics "estimated from placement, since the layout has no wires"
}
puts "note: $mode at $corner, parasitics $parasitics"

spoil
sta::find_timing_cmd 1

# The arrival at a pin of each edge of every propagated clock, in ps after that edge at
# the clock's source: {clock {rise time fall time}}. side is min (early) or max (late).
proc edge_arrivals {pin side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
      if {[dict exists $found $clock $edge]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $edge]]
      }
      dict set found $clock $edge $time
    }
    $paths finish
  }
  return $found
}

# core_clk's root and the PLL clock that reaches the root cell's inputs in this mode.
# A clock's arrival is zero at its own pin, so every arrival counts from the PLL pin,
# with the delay of the SDC's driving cell included.
set root [lindex [get_property [get_clocks core_clk] sources] 0]
set plls {}
foreach pin [get_pins -of_objects [$root instance] -filter "direction == input"] {
  lappend plls {*}[dict keys [edge_arrivals $pin max]]
}
set plls [lsort -unique $plls]
if {[llength $plls] != 1} {
  error "core_clk's root [get_full_name $root] is reached by the clocks {$plls}, not by one PLL clock"
}
set pll [lindex $plls 0]
