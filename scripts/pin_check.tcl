# CHECK_SETTINGS and CHECK_DEF name the flow settings and the final layout, CHECK_PIN_TABLES
# the folder of the committed pin tables, CHECK_PIN_TOLERANCE the offset tolerance in nm,
# and CHECK_SPOIL a case that spoils the layout before the comparison
source $::env(CHECK_SETTINGS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_SPOIL)] && $::env(CHECK_SPOIL) ne ""} {
  source $::env(CHECK_SPOIL)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tolerance [expr {$::env(CHECK_PIN_TOLERANCE) * $dbu / 1000.0}]
set edges {west east north south}

set results {}
proc judge {item ok text} {
  lappend ::results $ok
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $text"
}

proc listed {faults} {
  if {[llength $faults] == 0} {
    return "none"
  }
  set text [join [lrange $faults 0 5] ", "]
  if {[llength $faults] > 6} {
    append text " and [expr {[llength $faults] - 6}] more"
  }
  return $text
}

# signal pins of the layout: edge, layer, direction and offset in database units
set pins [dict create]
set shapeless {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {[llength $boxes] != 1} {
    lappend shapeless "$name with [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set touched {}
  foreach edge $edges side [list [expr {[$box xMin] == [$die xMin]}] [expr {[$box xMax] == [$die xMax]}] \
      [expr {[$box yMax] == [$die yMax]}] [expr {[$box yMin] == [$die yMin]}]] {
    if {$side} {
      lappend touched $edge
    }
  }
  set edge [expr {[llength $touched] == 1 ? [lindex $touched 0] : "none"}]
  if {$edge in {west east}} {
    set along [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
  } else {
    set along [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
  }
  dict set pins $name [list $edge [[$box getTechLayer] getName] [string tolower [$bterm getIoType]] $along]
}

# each edge against its table
set tabled [dict create]
set twice {}
foreach edge $edges {
  set path [file join $::env(CHECK_PIN_TABLES) $edge.csv]
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  if {[lindex $lines 0] ne "port,direction,layer,offset_um,pitch_um"} {
    error "$path: unknown header '[lindex $lines 0]'"
  }

  set faults {}
  set rows [lrange $lines 1 end]
  set previous ""
  set listed_here [dict create]
  foreach line $rows {
    set fields [split $line ,]
    lassign $fields name direction layer offset pitch
    if {[llength $fields] != 5 || ![string is double -strict $offset] ||
        ($previous ne "" && ![string is double -strict $pitch]) || ($previous eq "" && $pitch ne "")} {
      error "$path: cannot read '$line'"
    }
    if {$previous ne "" && abs($pitch - ($offset - $previous)) * $dbu > $tolerance + 1e-6} {
      lappend faults "$name pitch $pitch in the table, offsets $previous and $offset"
    }
    set previous $offset
    if {[dict exists $tabled $name]} {
      lappend twice $name
    }
    dict set tabled $name $edge
    dict set listed_here $name 1

    if {![dict exists $pins $name]} {
      lappend faults "$name missing"
      continue
    }
    lassign [dict get $pins $name] pin_edge pin_layer pin_direction along
    if {$pin_edge ne $edge} {
      lappend faults "$name on the $pin_edge edge"
    } elseif {$pin_layer ne $layer} {
      lappend faults "$name on $pin_layer"
    } elseif {$pin_direction ne $direction} {
      lappend faults "$name $pin_direction in the layout"
    } elseif {abs($along - $offset * $dbu) > $tolerance + 1e-6} {
      lappend faults [format "%s at %.3f um" $name [expr {$along / $dbu}]]
    }
  }

  # pins on this edge that its table lacks
  dict for {name pin} $pins {
    if {[lindex $pin 0] eq $edge && ![dict exists $listed_here $name]} {
      lappend faults "$name not in the table"
    }
  }
  judge $edge [expr {[llength $rows] > 0 && [llength $faults] == 0}] \
    "[llength $rows] pins in $path, within $::env(CHECK_PIN_TOLERANCE) nm, faults: [listed $faults]"
}

# every signal port has one pin on one edge and one row in the tables
set strays {}
dict for {name pin} $pins {
  if {[lindex $pin 0] eq "none"} {
    lappend strays "$name off the die edges"
  }
  if {![dict exists $tabled $name]} {
    lappend strays "$name in no table"
  }
}
foreach name [lsort -unique $twice] {
  lappend strays "$name in the tables twice"
}
set strays [concat $strays $shapeless]
judge ports [expr {[dict size $pins] > 0 && [llength $strays] == 0}] \
  "[dict size $pins] signal ports in the layout, [dict size $tabled] in the tables, faults: [listed $strays]"

set failed [llength [lsearch -all -exact $results 0]]
if {$failed > 0} {
  puts "FAIL $failed of [llength $results] check(s)"
  exit 1
}
puts "PASS all [llength $results] checks"
