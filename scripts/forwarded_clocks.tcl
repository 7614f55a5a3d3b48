source [file join [file dirname [info script]] layout_read.tcl]
set mode $::env(CHECK_MODE)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
sta::find_timing_cmd 1

# {clock {rise {min max} fall {min max}}} at a pin, in ps after the edge at the clock's source
proc arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock mark]} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
        if {[dict exists $found $clock $transition $side]} {
          set time [tcl::mathfunc::$side $time [dict get $found $clock $transition $side]]
        }
        dict set found $clock $transition $side $time
      }
      $paths finish
    }
  }
  return $found
}

# register clock pins, without macros, clock gates and the registers that make a generated
# clock (the divider), which are no sinks of the trees that the port budgets count from
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}
set makers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {![$source is_top_level_port]} {
      foreach cell [get_fanin -to $source -flat -only_cells -startpoints_only] {
        lappend makers [get_full_name $cell]
      }
    }
  }
}
set registers {}
set left_out {}
foreach pin [all_registers -clock_pins] {
  set cell [$pin instance]
  set makes_clock [expr {[get_full_name $cell] in $makers}]
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set makes_clock 1
    }
  }
  if {$makes_clock || [get_property $cell ref_name] in $macros} {
    lappend left_out [get_full_name $cell]
  } else {
    lappend registers $pin
  }
}
puts "note: [llength $left_out] clock pins left out: [join [lsort $left_out] {, }]"

# rising-edge latency of each clock at the registers, midway between early and late
set latencies {}
set earliest {}
foreach pin $registers {
  dict for {clock transitions} [arrivals $pin] {
    if {[dict exists $transitions rise min] && [dict exists $transitions rise max]} {
      set sides [dict get $transitions rise]
      set time [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
      dict lappend latencies $clock $time
      if {![dict exists $earliest $clock] || $time < [lindex [dict get $earliest $clock] 0]} {
        dict set earliest $clock [list $time [get_full_name $pin]]
      }
    }
  }
}
set means {}
dict for {clock times} $latencies {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  puts [format "registers %s %s %s count %d mean %.1f min %.1f max %.1f" $mode $corner $clock \
    [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  puts "note: earliest $clock register [lindex [dict get $earliest $clock] 1]"
}

# the clock pins and the root, as a check that every time counts from the source port
foreach name {pll_a pll_b scan_clk} {
  dict for {clock transitions} [arrivals [sta::get_port_pin [get_ports $name]]] {
    puts [format "source %s %s %s %s rise min %.1f max %.1f" $mode $corner $name $clock \
      [dict get $transitions rise min] [dict get $transitions rise max]]
  }
}
foreach name {u_clock_reset.u_core_mux.u_ao/Y u_clock_reset.u_axi_mux.u_ao/Y} {
  dict for {clock transitions} [arrivals [get_pins $name]] {
    puts [format "root %s %s %s %s rise min %.1f max %.1f" $mode $corner $name $clock \
      [dict get $transitions rise min] [dict get $transitions rise max]]
  }
}

# forwarded clocks at their ports, against the mean of the clock that they follow
set follows [dict create isp_clk core_clk axi_clk_out axi_clk]
foreach port {isp_clk axi_clk_out} {
  dict for {clock transitions} [arrivals [sta::get_port_pin [get_ports $port]]] {
    set rise [expr {([dict get $transitions rise min] + [dict get $transitions rise max]) / 2}]
    set period [expr {1e12 * [[sta::find_clock $clock] period]}]
    set high_time [expr {1e12 * ([[sta::find_clock $clock] time fall] - [[sta::find_clock $clock] time rise])}]
    set phases {}
    foreach side {min max} {
      set high [expr {$high_time + [dict get $transitions fall $side] - [dict get $transitions rise $side]}]
      lappend phases $high [expr {$period - $high}]
    }
    set reference [dict get $follows $port]
    if {![dict exists $means $reference]} {
      set reference scan_clk
    }
    puts [format "port %s %s %s %s rise min %.1f max %.1f mid %.1f against %s mean %+.1f phases early %.1f %.1f late %.1f %.1f of %.1f" \
      $mode $corner $port $clock [dict get $transitions rise min] [dict get $transitions rise max] \
      $rise $reference [expr {$rise - [dict get $means $reference]}] {*}$phases $period]
  }
}
