source [file join [file dirname [info script]] layout_timing.tcl]

# limits in ps, from CHECK_CORE_INSERTION, CHECK_AXI_INSERTION and CHECK_SKEW
set insertion_limits [dict create core_clk $::env(CHECK_CORE_INSERTION) axi_clk $::env(CHECK_AXI_INSERTION)]
set skew_limit $::env(CHECK_SKEW)

# A register whose output reaches the pin of a generated clock (the axi divider) is part
# of the tree above that clock, so it is no sink of the tree that clocks it.
set makers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} {
      continue
    }
    foreach cell [get_fanin -to $source -flat -only_cells -startpoints_only] {
      lappend makers [get_full_name $cell]
    }
  }
}

# sinks: register, latch and macro clock pins, each at the midpoint of its early and late
# arrival from the PLL pin
set arrivals {}
set left_out {}
foreach pin [all_registers -clock_pins] {
  set cell [get_full_name [$pin instance]]
  if {$cell in $makers} {
    lappend left_out $cell
    continue
  }
  set early [edge_arrivals $pin min]
  set late [edge_arrivals $pin max]
  foreach clock [dict keys $insertion_limits] {
    if {[dict exists $early $clock rise] && [dict exists $late $clock rise]} {
      set time [expr {([dict get $early $clock rise] + [dict get $late $clock rise]) / 2}]
      set macro [expr {[get_property [$pin instance] ref_name] in $macro_masters}]
      dict lappend arrivals $clock [list $time [get_full_name $pin] $macro]
    }
  }
}
set left_out [lsort -unique $left_out]
puts "note: [llength $left_out] clock-making registers left out of the sinks: [join $left_out {, }]"

# insertion and skew of each domain
dict for {clock limit} $insertion_limits {
  set item "$clock $mode $corner"
  if {![dict exists $arrivals $clock]} {
    judge "insertion $item" 0 "no register or macro is clocked by $clock"
    judge "skew $item" 0 "no register or macro is clocked by $clock"
    continue
  }
  set sinks [lsort -real -index 0 [dict get $arrivals $clock]]
  lassign [lindex $sinks 0] earliest earliest_pin
  lassign [lindex $sinks end] latest latest_pin
  set macro_times [lmap sink $sinks {
    if {![lindex $sink 2]} continue
    lindex $sink 0
  }]
  set macro_text ""
  if {[llength $macro_times] > 0} {
    set macro_text [format ", %d macros from %.1f to %.1f ps" [llength $macro_times] \
      [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
  }
  set skew [expr {$latest - $earliest}]
  set early_count 0
  foreach sink $sinks {
    if {[lindex $sink 0] >= $latest - $skew_limit} {
      break
    }
    incr early_count
  }
  judge "insertion $item" [expr {$latest <= $limit}] \
    [format "max %.1f ps (at most %s), min %.1f ps, over %d sinks, latest %s%s" \
      $latest $limit $earliest [llength $sinks] $latest_pin $macro_text]
  judge "skew $item" [expr {$skew <= $skew_limit}] \
    [format "%.1f ps (at most %s), earliest %s, %d sinks more than %s ps before the latest" \
      $skew $skew_limit $earliest_pin $early_count $skew_limit]
}

finish
