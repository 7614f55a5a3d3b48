# every mode at the slow and the fast corner, for the stages from the clock tree on
source [file join [file dirname [info script]] load.tcl]
foreach lib $fast_libs {
  if {[lsearch -exact $slow_libs $lib] < 0} {
    read_liberty $lib
  }
}

set modes $::env(FLOW_MODES)

proc read_modes {} {
  foreach mode $::modes {
    set sdc_file [file join $::env(FLOW_SDC_DIR) $mode.sdc]
    utl::redirectStringBegin
    read_sdc -mode $mode $sdc_file
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    set unmatched [regexp -all -line -- {not found\.$|does nothing} $log]
    if {$unmatched > 0} {
      error "[file tail $sdc_file]: $unmatched constraint(s) match nothing"
    }
  }
}

# scenes are named MODE_slow and MODE_fast
proc define_scenes {} {
  foreach mode $::modes {
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
  }
}

# Port budgets follow the clock tree once it is built, so every mode is read again then,
# after its scenes are defined, since the arrivals are taken from them.
proc read_modes_after_tree {} {
  set ::clock_tree_built 1
  read_modes
  foreach mode $::modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $::modes 0]
}

proc report_scenes {stage} {
  set out $::env(FLOW_OUT)
  set summary [open [file join $out $stage.timing.txt] w]
  foreach mode $::modes {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      puts $summary [format "%-7s %-12s setup_wns %7.1f ps  setup_tns %9.1f ps  hold_wns %6.1f ps  hold_tns %8.1f ps" \
        $stage $scene [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
      report_checks -path_delay max -scenes $scene -fields {slew cap input_pins fanout} -digits 1 -group_path_count 3 \
        -sort_by_slack > [file join $out $stage.$scene.setup.rpt]
      report_checks -path_delay min -scenes $scene -format summary -group_path_count 20 -sort_by_slack \
        > [file join $out $stage.$scene.hold.rpt]
    }
  }
  close $summary
  set file [open [file join $out $stage.timing.txt]]
  puts [read $file]
  close $file
}

proc report_clocks {stage} {
  set out $::env(FLOW_OUT)
  foreach mode $::modes {
    set_mode $mode
    report_clock_latency > [file join $out $stage.$mode.latency.rpt]
    report_clock_skew > [file join $out $stage.$mode.skew.rpt]
  }
  set_mode [lindex $::modes 0]
}

proc report_flavours {stage} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set line [format "%s: cells %d rvt %d lvt %d slvt %d (%.1f%%)" $stage $total \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
  puts $line
  return [expr {double([dict get $counts SL]) / $total}]
}

# The inputs that case analysis holds in every mode (constant_ports) get no transition from
# the timer, so slew repair never sees their trees. Their case analysis is lifted while their
# trees are built or repaired, and read_modes_after_tree puts it back.
proc release_constant_ports {} {
  foreach mode $::modes {
    set_mode $mode
    unset_case_analysis [get_ports $::constant_ports]
  }
  set_mode [lindex $::modes 0]
}

# marks or clears dont_touch on the buffers and inverters of the tree below a net
proc keep_tree {net keep} {
  set cells 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [$inst isDoNotTouch] != $keep} {
      $inst setDoNotTouch $keep
      incr cells [expr {1 + [keep_tree [[$inst findITerm Y] getNet] $keep]}]
    }
  }
  return $cells
}

proc keep_constant_trees {keep} {
  set block [ord::get_db_block]
  set cells 0
  foreach port $::constant_ports {
    incr cells [keep_tree [[$block findBTerm $port] getNet] $keep]
  }
  return $cells
}

# Sign-off takes the reference register of a port budget at each corner alone, the one
# nearest that corner's mean arrival, where the flow takes one register for both corners.
# In shift the registers fall in two groups (the core_clk tree and the rest) with the mean
# between them, so sign-off's pick can fall on either side of it: on back-end run 9 it stood
# 50 ps before the flow's at the fast corner. Each mode's input endpoints are therefore held
# to the margin against the latest register at or before the fast corner's mean, by a hold
# cell in front of each short one that has setup slack to give.
proc hold_input_ports {margin rounds {estimate {estimate_parasitics -global_routing}}} {
  set offsets {}
  foreach mode $::modes {
    set_mode $mode
    set scene ${mode}_fast
    set offset 0.0
    foreach clock [dict get $::port_budget_clocks $mode] {
      set arrivals [dict get [::clock_arrival::sinks $clock] $scene]
      set mean [::clock_arrival::mean $arrivals]
      set before ""
      dict for {pin time} $arrivals {
        if {$time <= $mean && ($before eq "" || $time > [dict get $arrivals $before])} {
          set before $pin
        }
      }
      set chosen [lindex [at_mean_arrival $clock] 3]
      set gap [expr {[dict get $arrivals $chosen] - [dict get $arrivals $before]}]
      puts [format "%s %s: mean %.1f ps at the fast corner, reference %s at %+.1f ps from %s" $mode $clock \
        $mean [get_full_name $chosen] $gap [get_full_name $before]]
      set offset [expr {max($offset, $gap)}]
    }
    dict set offsets $mode $offset
  }
  set_mode [lindex $::modes 0]

  set budget_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $::unbuffered_ports} {
      lappend budget_inputs $port
    }
  }
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set short {}
    dict for {mode offset} $offsets {
      set paths [find_timing_paths -path_delay min -scenes ${mode}_fast -from $budget_inputs \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$margin + $offset}]]
      foreach path $paths {
        set pin [get_property $path endpoint]
        set setup [get_property $pin slack_max]
        if {$setup ne "" && $setup > $::port_setup_kept} {
          dict set short [get_full_name $pin] $pin
        }
      }
    }
    puts "input port endpoints under $margin ps of hold: [dict size $short]"
    if {[dict size $short] == 0} {
      break
    }
    dict for {name pin} $short {
      insert_buffer -load_pins $pin -buffer_cell $::port_hold_cell -buffer_name port_hold -net_name port_hold
      incr inserted
    }
    eval $estimate
  }
  return $inserted
}
