# layout picture from a stage's DEF, with FLOW_DEF and FLOW_PICTURE
source $::env(FLOW_SETTINGS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# cells and macros over the supply straps, without the rails
set hidden {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/V1 Layers/V2}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
# the die exactly, so that marks can be drawn on the picture from layout coordinates
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area {}
foreach side {xMin yMin xMax yMax} {
  lappend area [expr {[$die $side] / double($dbu)}]
}
save_image -area $area -resolution 0.12 {*}$options $::env(FLOW_PICTURE)
