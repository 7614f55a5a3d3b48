# Power of every instance at TT on a sign-off power setup, with the group of each instance
# and, for registers, the power left when only the clock pin toggles. POWER_* name the
# inputs and the table written, CHECK_SETTINGS the flow settings.
source $::env(CHECK_SETTINGS)

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  foreach path $::env($name) {
    if {![file readable $path]} {
      error "$name: $path cannot be read"
    }
  }
  return $::env($name)
}

proc plain_name {object} {
  string map {\\ {}} [get_full_name $object]
}

if {[catch {
  set database [input_file POWER_DB]
  set parasitics [input_file POWER_SPEF]
  set port_constraints [input_file POWER_PORTS_SDC]
  set mode_constraints [input_file POWER_MODE_SDC]
  set activity [input_file POWER_ACTIVITY]
  set macro_libs [input_file POWER_MACRO_LIBS]
  set out $::env(POWER_OUT)

  # kit cells at TT, and the macro views that sign-off reads
  suppress_message STA 1212
  foreach lib [corner_libs TT] {
    if {[file rootname [file tail $lib]] ni $macro_masters} {
      read_liberty $lib
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
  read_db $database

  # the instance names hold dots, so the divider must be the file's own while it is read
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
  read_spef $parasitics
  sta::set_path_divider /

  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source $port_constraints
  namespace eval ::so {}
  source $activity

  # every signal pin of a cell with a Liberty view must carry the workload's activity
  set instances [sta::network_leaf_instances]
  set pins 0
  set unannotated {}
  foreach inst $instances {
    if {[$inst liberty_cell] eq "NULL"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
        continue
      }
      incr pins
      if {[lindex [get_property $pin activity] 2] ne "user"} {
        lappend unannotated [plain_name $pin]
      }
    }
  }
  puts "power: $pins pins, [llength $unannotated] without activity"
  if {[llength $unannotated] > 0} {
    error "[llength $unannotated] pins have no activity, first [lrange $unannotated 0 4]"
  }

  set scene [sta::cmd_scene]
  set power {}
  puts "power: [llength $instances] instances"
  foreach inst $instances {
    dict set power [plain_name $inst] [sta::instance_power $inst $scene]
  }

  # registers again, with only the clock pin toggling; the duty is kept for the leakage.
  # Every duty is read before any activity is set, because each read after a change
  # propagates the activity of the whole design again.
  # the spare flops are tied, so they stay out of the register group
  set registers {}
  foreach inst [all_registers -cells] {
    if {![regexp {^spare_\d+_} [plain_name $inst]]} {
      lappend registers $inst
    }
  }
  set quiet {}
  foreach inst $registers {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin is_register_clock]} {
        continue
      }
      lappend quiet $pin [lindex [get_property $pin activity] 1]
    }
  }
  foreach {pin duty} $quiet {
    sta::set_power_pin_activity $pin 0 $duty
  }
  set clock_only {}
  foreach inst $registers {
    dict set clock_only [plain_name $inst] [lindex [sta::instance_power $inst $scene] 3]
  }
  puts "power: [llength $quiet] register pins held still"

  # clock network of the mode, read after the power so that its ideal clocks change no slew
  source $mode_constraints
  set clock_cells {}
  foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
      dict set clock_cells [plain_name [$pin instance]] 1
    }
  }

  set table [open $out w]
  puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_only_w"
  set counts {}
  foreach inst $instances {
    set name [plain_name $inst]
    set cell [get_property $inst ref_name]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock]} {
      set group macro
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* $cell]} {
      set group filler
    } elseif {[regexp {^spare_\d+_} $name]} {
      set group spare
    } elseif {[dict exists $clock_cells $name]} {
      set group clock_tree
    } elseif {[dict exists $clock_only $name]} {
      set group register
    } else {
      set group logic
    }
    dict incr counts $group
    set only [expr {[dict exists $clock_only $name] ? [dict get $clock_only $name] : "-"}]
    puts $table [join [list $name $cell $group {*}[dict get $power $name] $only] \t]
  }
  close $table
  dict for {group count} $counts {
    puts "power: group $group $count instances"
  }
  puts "power: [dict size $clock_only] registers, [dict size $clock_cells] cells on clock nets, table $out"
} message]} {
  puts "Error: $message"
  exit 1
}
