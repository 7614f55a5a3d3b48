source [file join [file dirname [info script]] modes.tcl]
stage_settings finish handoff

read_db $::env(FLOW_INPUT_DB)
set_wire_values
read_modes
define_scenes
read_modes_after_tree

set out $::env(FLOW_OUT)
set block [ord::get_db_block]

# puts the hand-off's own first line in place of the tool's stamp
proc restamp {file open close} {
  set channel [open $file]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  if {[string match *generated-by* [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set channel [open $file w]
  puts $channel [join [linsert $lines 0 "$open$::handoff_stamp$close"] \n]
  close $channel
}

# constraints of each mode as timed after the tree
# The driving cell is written with its library, which is the slow corner's, so the option is
# dropped to let a session at either corner read the file.
file mkdir [file join $out constraints]
foreach mode $modes {
  set sdc [file join $out constraints $mode.sdc]
  write_sdc -mode $mode $sdc
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  set channel [open $sdc w]
  puts -nonewline $channel $text
  close $channel
  restamp $sdc "# " ""
}

# netlists with and without the physical cells (taps, decaps and fillers)
write_verilog [file join $out $design_top.physical.v]
write_verilog -remove_cells $physical_masters [file join $out $design_top.v]

# abstract
# The supply pins hold only the M9 straps and the M8 strap ends, so the straps on both
# layers are added to them here, in this session only.
foreach name [list $supply_power $supply_ground] {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set shapes {}
  foreach box [$bpin getBoxes] {
    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set added 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      set shape [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$layer getName] in $abstract_supply_layers && $shape ni $shapes} {
        odb::dbBox_create $bpin $layer {*}[lrange $shape 1 end]
        lappend shapes $shape
        incr added
      }
    }
  }
  puts "abstract: $added strap(s) added to $name"
}

set lef [file join $out $design_top.lef]
write_abstract_lef -bloat_occupied_layers $lef

# the obstructions over the die on the supply layers go, since the pins cover the straps there
set channel [open $lef]
set lines [split [read -nonewline $channel] \n]
close $channel
set kept {}
set obstruction 0
set skipping 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstruction 1
  } elseif {$obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    set skipping [expr {$layer in $abstract_supply_layers}]
  } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
    set obstruction 0
    set skipping 0
  }
  if {!$skipping} {
    lappend kept $line
  }
}
set channel [open $lef w]
puts $channel [join $kept \n]
close $channel
restamp $lef "# " ""

# parasitics at each corner, in equal files, since the kit has one set of extraction rules
extract_parasitics -ext_model_file $extraction_rules
foreach corner $handoff_corners {
  write_spef [file join $out $design_top.$corner.spef]
}
