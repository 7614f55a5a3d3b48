# CHECK_DB names the routed database, CHECK_CORNER and CHECK_MODE the corner and mode,
# CHECK_SDC and CHECK_SPEF the mode's hand-off constraints and the corner's parasitics, and
# CHECK_FIGURES the file that takes the block's own port timing
source $::env(CHECK_SETTINGS)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set figures_file $::env(CHECK_FIGURES)
set_thread_count $::env(CHECK_THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

# The hand-off constraints without driving cells, as the timing views were written, and
# without port delays, which are set below against one clock at a time (unsetting a delay
# with a reference pin crashed OpenROAD's timer). The bound of the asynchronous inputs
# (set_max_delay from ports alone) is left out too, since a view has no such arc, so their
# recovery checks are compared.
set file [open $::env(CHECK_SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set kept {}
set bounded {}
foreach line [split $text \n] {
  if {[regexp {^(set_driving_cell|set_input_delay|set_output_delay) } $line]} {
    continue
  }
  if {[regexp {^set_max_delay } $line] && ![regexp { -to } $line] && [regexp { -from (.*get_ports.*) \S+$} $line -> from]} {
    lappend bounded {*}[regexp -all -inline {get_ports \{[^\}]+\}} $from]
    continue
  }
  lappend kept $line
}
if {[llength $bounded] > 0} {
  puts "note: set_max_delay from [join [lmap item $bounded {lindex $item 1}] {, }] is left out, and their recovery checks are compared"
}
set sdc_copy $figures_file.sdc
set file [open $sdc_copy w]
puts $file [join $kept \n]
close $file
read_sdc $sdc_copy
read_spef $::env(CHECK_SPEF)
puts "note: $mode at $corner, parasitics read from [file tail $::env(CHECK_SPEF)]"

# the port that each clock comes from, through the masters of generated clocks
set roots {}
set masters {}
set forwarded {}
foreach line $kept {
  if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]$} $line -> clock port]} {
    dict set roots $clock $port
  } elseif {[regexp {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{([^\}]+)\}\]} $line -> clock master]} {
    dict set masters $clock $master
    if {[regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
      dict set forwarded $port $clock
    }
  }
}
while {[dict size $masters] > 0} {
  set before [dict size $masters]
  dict for {clock master} $masters {
    if {[dict exists $roots $master]} {
      dict set roots $clock [dict get $roots $master]
      dict unset masters $clock
    }
  }
  if {[dict size $masters] == $before} {
    error "no source port for the clocks [dict keys $masters]"
  }
}
set clock_ports [lsort -unique [dict values $roots]]

# external loads of the outputs, in fF
set loads {}
foreach line $kept {
  if {[regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $line -> load port]} {
    dict set loads $port $load
  }
}
set data_clocks [lmap clock [dict keys $roots] {
  if {[dict exists $forwarded [dict get $roots $clock]] || $clock in [dict values $forwarded]} continue
  set clock
}]
set inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  set port
}]
set outputs [lmap port [all_outputs] {
  if {[dict exists $forwarded [get_full_name $port]]} continue
  set port
}]
puts "note: [llength $inputs] data inputs, [llength $outputs] data outputs, clocks $data_clocks, forwarded [dict keys $forwarded]"

set figures [open $figures_file w]
proc ps {seconds} {
  format %.3f [expr {1e12 * $seconds}]
}

# {data clock edge arrival required} of every path tag at a port, for one side
proc port_tags {port side} {
  set found {}
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach data {rise fall} {
    set paths [$vertex path_iterator $data $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } $tag -> clock mark]} {
        error "unparsed tag at [get_full_name $port]: $tag"
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      lappend found [list $data $clock $edge [$path arrival] [$path required]]
    }
    $paths finish
  }
  return $found
}

# Uncertainty belongs to the top, so it is taken out, and every port is timed against each
# clock with a delay of 0 from its edge. Paths between two clocks are left out, since an arc
# of the view joins a port to the clock of the registers at its other end.
set_clock_uncertainty 0 [all_clocks]
# A port delay against a generated clock shares that clock's source path with the capture,
# and OpenROAD's timer credited the port's path with the pessimism removed on it (41 ps on
# axi_clk), which a view taken from the clock port cannot have.
set sta_crpr_enabled 0
foreach from $data_clocks {
  foreach to $data_clocks {
    if {$from ne $to} {
      set_false_path -from [get_clocks $from] -to [get_clocks $to]
    }
  }
  # the delay counts from the edge at the clock port, without a generated clock's source latency
  set_input_delay 0 -clock $from -add_delay -source_latency_included $inputs
}

# Inputs, with the derates of the mode: a constraint arc is not derated again at the top. A
# tag that reaches no timed end has no required time, which reads 0 in OpenROAD and far off
# in the layout tool.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
sta::find_requireds
foreach {side check} {max setup min hold} {
  foreach port $inputs {
    foreach tag [port_tags $port $side] {
      lassign $tag data clock edge arrival required
      if {$clock ni $data_clocks || $edge ne "rise" || $required == 0.0 || abs($required) > 1e-6} {
        continue
      }
      if {$check eq "setup"} {
        set value [expr {[[sta::find_clock $clock] period] - $required + $arrival}]
      } else {
        set value [expr {$required - $arrival}]
      }
      puts $figures "input [get_full_name $port] [dict get $roots $clock] $clock $check $data [ps $value]"
    }
  }
}

# Outputs and forwarded clocks, without derates: the top derates a delay arc of the block as
# it does a cell's.
unset_timing_derate
sta::find_timing_cmd 1
foreach {side delay} {max late min early} {
  foreach port $outputs {
    set name [get_full_name $port]
    foreach tag [port_tags $port $side] {
      lassign $tag data clock edge arrival
      if {$clock ni $data_clocks} {
        continue
      }
      set value [expr {$arrival - [[sta::find_clock $clock] time $edge]}]
      puts $figures "output $name [dict get $roots $clock] $clock $delay $edge $data [ps $value] [dict get $loads $name]"
    }
  }
  dict for {port own} $forwarded {
    foreach tag [port_tags [get_ports $port] $side] {
      lassign $tag data clock edge arrival
      if {![dict exists $roots $clock]} {
        continue
      }
      set value [expr {$arrival - [[sta::find_clock $clock] time $edge]}]
      puts $figures "forwarded $port [dict get $roots $clock] $clock $delay $edge $data [ps $value] [dict get $loads $port]"
    }
  }
}

puts $figures "end"
close $figures
puts "note: figures written to [file tail $figures_file]"
