# tclsh cell_models.tcl OUTPUT CELL_LIST LIBERTY... writes zero-delay models of the cells
# named in CELL_LIST from their Liberty functions
lassign $argv output cell_list
set libraries [lrange $argv 2 end]

set wanted [dict create]
set list_file [open $cell_list]
foreach name [split [read $list_file] "\n"] {
  set name [string trim $name]
  if {$name ne ""} {
    dict set wanted $name 1
  }
}
close $list_file

proc verilog_expression {text} {
  if {[string first ' $text] >= 0} {
    error "postfix complement in \"$text\" is not handled"
  }
  string map {! ~ * & + |} $text
}

# liberty attributes that the models need, read through grep because the files are large
set attribute_pattern {^\s*(cell|pin|ff|latch|statetable)\s*\(|^\s*(direction|function|state_function|clocked_on|next_state|clear|preset|clear_preset_var1|data_in|enable|clock_gating_integrated_cell|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_clock_pin)\s*:}

set cells [dict create]
foreach library $libraries {
  if {[catch {exec zcat -f $library | grep -E $attribute_pattern} lines]} {
    set lines ""
  }
  set cell ""
  set pin ""
  set group ""
  foreach line [split $lines "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell [expr {[dict exists $wanted $name] && ![dict exists $cells $name] ? $name : ""}]
      if {$cell ne ""} {
        dict set cells $cell [dict create pins {} groups {} gate ""]
      }
      set pin ""
      set group ""
      continue
    }
    if {$cell eq ""} {
      continue
    }
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      set group ""
      dict set cells $cell pin_$pin [dict create direction "" function ""]
      dict set cells $cell pins [linsert [dict get $cells $cell pins] end $pin]
      continue
    }
    if {[regexp {^\s*(ff|latch|statetable)\s*\(([^)]*)\)} $line -> kind names]} {
      set names [string map {\" "" , " "} $names]
      set group [llength [dict get $cells $cell groups]]
      dict set cells $cell groups [linsert [dict get $cells $cell groups] end [dict create kind $kind names $names]]
      set pin ""
      continue
    }
    if {![regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
      continue
    }
    if {$key eq "clock_gating_integrated_cell"} {
      dict set cells $cell gate $value
    } elseif {[string match clock_gate_*_pin $key] && $value eq "true" && $pin ne ""} {
      dict set cells $cell $key $pin
    } elseif {$group ne ""} {
      set groups [dict get $cells $cell groups]
      lset groups $group [dict merge [lindex $groups $group] [dict create $key $value]]
      dict set cells $cell groups $groups
    } elseif {$pin ne "" && $key in {direction function state_function}} {
      if {$key eq "state_function"} {
        set key function
      }
      dict set cells $cell pin_$pin $key $value
    }
  }
}

set out [open $output w]
puts $out "`timescale 1ns/1ps"
foreach name [lsort [dict keys $wanted]] {
  if {![dict exists $cells $name]} {
    puts stderr "cell $name is in no Liberty file given"
    exit 1
  }
  set cell [dict get $cells $name]
  set ports {}
  set body {}
  foreach pin [dict get $cell pins] {
    set direction [dict get $cell pin_$pin direction]
    if {$direction in {input output}} {
      lappend ports $pin
      lappend body "  $direction $pin;"
    }
  }

  # state: flops, latches and the latch of an integrated clock gate
  set index 0
  foreach group [dict get $cell groups] {
    set kind [dict get $group kind]
    if {$kind eq "statetable"} {
      continue
    }
    lassign [dict get $group names] state state_n
    lappend body "  reg $state;"
    if {$state_n ne ""} {
      lappend body "  wire $state_n = ~$state;"
    }
    if {$kind eq "ff"} {
      set clear [expr {[dict exists $group clear] ? [verilog_expression [dict get $group clear]] : "1'b0"}]
      set preset [expr {[dict exists $group preset] ? [verilog_expression [dict get $group preset]] : "1'b0"}]
      set both [expr {[dict exists $group clear_preset_var1] ? [dict get [list L 1'b0 H 1'b1 N $state X 1'bx T 1'bx] [dict get $group clear_preset_var1]] : "1'bx"}]
      lappend body "  wire clock_$index = [verilog_expression [dict get $group clocked_on]];"
      lappend body "  wire next_$index = [verilog_expression [dict get $group next_state]];"
      lappend body "  wire clear_$index = $clear;"
      lappend body "  wire preset_$index = $preset;"
      lappend body "  always @(posedge clock_$index or posedge clear_$index or posedge preset_$index)"
      lappend body "    if (clear_$index === 1'b1 && preset_$index === 1'b1) $state <= $both;"
      lappend body "    else if (clear_$index === 1'b1) $state <= 1'b0;"
      lappend body "    else if (preset_$index === 1'b1) $state <= 1'b1;"
      lappend body "    else if (clear_$index !== 1'b0 || preset_$index !== 1'b0) $state <= 1'bx;"
      lappend body "    else $state <= next_$index;"
    } else {
      lappend body "  wire enable_$index = [verilog_expression [dict get $group enable]];"
      lappend body "  wire data_$index = [verilog_expression [dict get $group data_in]];"
      lappend body "  always @*"
      lappend body "    if (enable_$index === 1'b1) $state <= data_$index;"
      lappend body "    else if (enable_$index !== 1'b0 && $state !== data_$index) $state <= 1'bx;"
    }
    incr index
  }

  # the clock gate's latch follows the enable (and the test pin before it) while the clock is low
  set gate [dict get $cell gate]
  if {$gate ne ""} {
    if {![string match latch_posedge* $gate]} {
      puts stderr "$name: clock gate kind $gate is not handled"
      exit 1
    }
    set clock [dict get $cell clock_gate_clock_pin]
    set data [dict get $cell clock_gate_enable_pin]
    if {[dict exists $cell clock_gate_test_pin] && [string match *precontrol $gate]} {
      set data "$data | [dict get $cell clock_gate_test_pin]"
    }
    set state ""
    foreach pin [dict get $cell pins] {
      if {[dict get $cell pin_$pin direction] eq "internal"} {
        set state $pin
      }
    }
    lappend body "  reg $state;"
    lappend body "  always @*"
    lappend body "    if ($clock === 1'b0) $state <= $data;"
    lappend body "    else if ($clock !== 1'b1 && $state !== ($data)) $state <= 1'bx;"
  }

  foreach pin [dict get $cell pins] {
    if {[dict get $cell pin_$pin direction] eq "output"} {
      set function [dict get $cell pin_$pin function]
      if {$function eq ""} {
        puts stderr "$name: output $pin has no function"
        exit 1
      }
      lappend body "  assign $pin = [verilog_expression $function];"
    }
  }

  puts $out "\nmodule $name ([join $ports {, }]);"
  puts $out [join $body "\n"]
  puts $out "endmodule"
}
close $out
