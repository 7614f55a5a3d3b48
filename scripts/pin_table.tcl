# CHECK_SETTINGS and CHECK_DEF name the flow settings and the final layout, and
# CHECK_PIN_TABLES the folder that receives one table per edge
source $::env(CHECK_SETTINGS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# each signal pin on the die edge it touches, its centre measured from the south or west end
set edges [dict create west {} east {} north {} south {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {[llength $boxes] != 1} {
    error "$name has [llength $boxes] pin shapes, the tables take one"
  }
  set box [lindex $boxes 0]
  set touched {}
  if {[$box xMin] == [$die xMin]} {
    lappend touched west
  }
  if {[$box xMax] == [$die xMax]} {
    lappend touched east
  }
  if {[$box yMax] == [$die yMax]} {
    lappend touched north
  }
  if {[$box yMin] == [$die yMin]} {
    lappend touched south
  }
  if {[llength $touched] != 1} {
    error "$name touches the die edges '$touched', the tables need exactly one"
  }
  set edge [lindex $touched 0]
  if {$edge in {west east}} {
    set along [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
  } else {
    set along [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
  }
  set direction [string tolower [$bterm getIoType]]
  dict lappend edges $edge [list $name $direction [[$box getTechLayer] getName] [expr {$along / $dbu}]]
}

# one table per edge, in order from the south or west end
file mkdir $::env(CHECK_PIN_TABLES)
dict for {edge pins} $edges {
  set path [file join $::env(CHECK_PIN_TABLES) $edge.csv]
  set table [open $path w]
  puts $table "port,direction,layer,offset_um,pitch_um"
  set previous ""
  foreach pin [lsort -real -index 3 $pins] {
    lassign $pin name direction layer offset
    set offset [format %.3f $offset]
    set pitch ""
    if {$previous ne ""} {
      set pitch [format %.3f [expr {$offset - $previous}]]
    }
    puts $table "$name,$direction,$layer,$offset,$pitch"
    set previous $offset
  }
  close $table
  puts "$path: [llength $pins] pins"
}
