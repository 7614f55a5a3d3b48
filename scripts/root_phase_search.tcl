# Times candidate masters of the cells on the pll_a path to the root test mux on a final
# layout, without placing them. SEARCH_CELLS names the instances, SEARCH_IN holds one
# combination of masters a line in that order, and SEARCH_OUT gets each line with the
# fall less the rise at the root for the early and the late arrivals, in ps.
source [file join [file dirname [info script]] layout_read.tcl]
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
sta::find_timing_cmd 1

set root [lindex [get_property [get_clocks core_clk] sources] 0]
set cells $::env(SEARCH_CELLS)

proc root_distortion {root} {
  set figures {}
  foreach side {min max} {
    set found {}
    set vertex [lindex [$root vertices] 0]
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ core_clk ([\^v]) \(clock prop\)} [$path tag] -> mark]} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {1e12 * ([$path arrival] - [[sta::find_clock core_clk] time $edge])}]
        if {[dict exists $found $edge]} {
          set time [tcl::mathfunc::$side $time [dict get $found $edge]]
        }
        dict set found $edge $time
      }
      $paths finish
    }
    if {![dict exists $found rise] || ![dict exists $found fall]} {
      error "core_clk has no propagated rise and fall at [get_full_name $root]"
    }
    lappend figures [format %.3f [expr {[dict get $found fall] - [dict get $found rise]}]]
  }
  return $figures
}

# After a swap only the arrivals up to the root are found again, on reading one there, since
# the root lies a few levels from the pins.
set out [open $::env(SEARCH_OUT) w]
set in [open $::env(SEARCH_IN)]
while {[gets $in line] >= 0} {
  if {[llength $line] != [llength $cells]} {
    error "line '$line' does not name one master for each of $cells"
  }
  foreach cell $cells master $line {
    if {[get_property [get_cells $cell] ref_name] ne $master} {
      replace_cell [get_cells $cell] [get_lib_cells */$master]
    }
  }
  sta::arrivals_invalid
  get_property $root arrival_max_rise
  puts $out "$line [join [root_distortion $root]]"
  flush $out
}
close $in
close $out
