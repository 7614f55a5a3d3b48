source [file join [file dirname [info script]] layout_timing.tcl]

# shortest phase in ps, from CHECK_MIN_PHASE
set phase_limit $::env(CHECK_MIN_PHASE)
set clock [sta::find_clock core_clk]
set high_time [expr {1e12 * ([$clock time fall] - [$clock time rise])}]
set period [expr {1e12 * [$clock period]}]

# The high phase at the root is the waveform's high time plus the fall arrival less the
# rise arrival, and the low phase is the rest of the period. The early and the late
# arrivals differ by more than the derates, because the root cells have several arcs from
# one input, one for each state of their other inputs, and the timer takes the fastest
# early and the slowest late. Both are taken, and the shorter phase counts.
set phases {}
set figures {}
foreach side {min max} {
  set arrivals [edge_arrivals $root $side]
  if {![dict exists $arrivals core_clk rise] || ![dict exists $arrivals core_clk fall]} {
    continue
  }
  set rise [dict get $arrivals core_clk rise]
  set fall [dict get $arrivals core_clk fall]
  set high [expr {$high_time + $fall - $rise}]
  set low [expr {$period - $high}]
  lappend phases $high $low
  lappend figures [format "%s rise %.2f ps fall %.2f ps high %.2f ps low %.2f ps" \
    [dict get {min early max late} $side] $rise $fall $high $low]
}

set item "$pll $mode $corner"
if {[llength $phases] != 4} {
  judge "root_phase $item" 0 "core_clk has no propagated rise and fall at [get_full_name $root]"
} else {
  set shortest [tcl::mathfunc::min {*}$phases]
  judge "root_phase $item" [expr {$shortest >= $phase_limit}] \
    [format "shortest %.2f ps (at least %s) of %.1f ps at %s from %s, %s" \
      $shortest $phase_limit $period [get_full_name $root] $pll [join $figures ", "]]
}

finish
