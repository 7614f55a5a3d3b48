# Plain flops become scan flops. Flops with an asynchronous clear or set have no scan
# twin in the kit, so they get a scan mux at D instead.
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set scan_enable_n [odb::dbNet_create $block scan_enable_n]
set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter_master] scan_enable_inverter]
[$inverter findITerm A] connect $scan_enable
[$inverter findITerm Y] connect $scan_enable_n

set swapped 0
set muxed 0
set excluded 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin [scan_twin $master_name]
  if {$twin eq "" && ![is_async_flop $master_name]} {
    continue
  }
  if {![on_scan_chain $inst]} {
    incr excluded
    continue
  }
  set name [$inst getName]

  if {$twin ne ""} {
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] "$name.scan"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
  } else {
    set data [$inst findITerm D]
    set data_net [$data getNet]
    set muxed_net [odb::dbNet_create $block "$name.scan_d"]
    set mux [odb::dbInst_create $block [$db findMaster $scan_mux_master] "$name.scan_mux"]
    $data disconnect
    $data connect $muxed_net
    [$mux findITerm Y] connect $muxed_net
    [$mux findITerm B1] connect $data_net
    [$mux findITerm B2] connect $scan_enable_n
    [$mux findITerm A2] connect $scan_enable
    # placement may resize the mux or buffer its output, so the stitch finds the flop by this note
    odb::dbStringProperty_create $mux scan_flop $name
    incr muxed
  }
}
global_connect
puts "scan swap: $swapped flops swapped, $muxed muxed, $excluded left off the chains"
