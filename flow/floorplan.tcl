source [file join [file dirname [info script]] load.tcl]
stage_settings floorplan scan

read_verilog $::env(FLOW_NETLIST)
link_design $design_top
set_wire_values
read_constraints $::env(FLOW_SDC)

# synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set flavour_count [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    regexp {_(R|L|SL)$} [$master getName] -> flavour
    dict incr flavour_count $flavour
  }
}

# cell count and the share of slvt cells
set cell_count [tcl::mathop::+ {*}[dict values $flavour_count]]
set slvt_share [expr {double([dict get $flavour_count SL]) / $cell_count}]
set counts [open [file join $::env(FLOW_OUT) cell_count.txt] w]
puts $counts [format "cells %d rvt %d lvt %d slvt %d (%.1f%%) macros %d cell_area_um2 %.0f" $cell_count \
  [dict get $flavour_count R] [dict get $flavour_count L] [dict get $flavour_count SL] [expr {100 * $slvt_share}] \
  $macro_count $cell_area]
close $counts
if {$slvt_share > $slvt_share_max} {
  error [format "slvt cells are %.1f%% of the netlist, over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
if {$utilization > $core_utilization_max} {
  error [format "the netlist fills %.1f%% of the fixed core, over %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $core_utilization_max}]]
}

# the line bank array and the south band must fit the outline
set bank_master [[ord::get_db] findMaster $line_bank_master]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set array_width [expr {4 * (2 * $bank_width + $bank_channel)}]
if {$core_height < $bank_height + $south_band_min || $core_width < $array_width + $west_region_min} {
  error [format "core %.1f x %.1f um leaves no room for the %.1f x %.1f um bank array" \
    $core_width $core_height $array_width $bank_height]
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source [file join $kit_dir openRoad make_tracks.tcl]

set flow_dir [file dirname [info script]]
source [file join $flow_dir macros.tcl]
source [file join $flow_dir pins.tcl]
source [file join $flow_dir taps.tcl]
source [file join $flow_dir pdn.tcl]

source [file join $flow_dir scan_swap.tcl]

# a test case may spoil the design here, to show that the checks below stop the flow
if {[info exists ::env(FLOW_CASE)] && $::env(FLOW_CASE) ne ""} {
  source $::env(FLOW_CASE)
}
check_macros
check_supplies
check_rail_feeds M2 $rail_feed_max
check_endpoints

write_stage floorplan
