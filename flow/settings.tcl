# design
set design_top capture_aligner

# kit
set kit_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $kit_dir lib NLDM]
set lef_dir [file join $kit_dir lef]
set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set line_bank_master fakeram7_2048x39
set store_bank_master fakeram_256x64
set macro_masters [list $line_bank_master $store_bank_master]

# supplies
set supply_power VDD
set supply_ground VSS

# signal routing up to M7, since M8 and M9 carry power
set signal_layers M2-M7
set clock_layers M4-M7

# cells that layout repairs may not pick (the weakest cells, clock gates and latches)
set layout_dont_use {*xp33_ASAP7* DFFHQx4_* DFFLQ* ICG* DHL* DLL*}

# threshold flavours, RVT first because the first library gives the time unit
set vt_flavours {RVT LVT SLVT}
set vt_suffix {RVT R LVT L SLVT SL}

proc corner_libs {corner} {
  global lib_dir vt_flavours macro_masters
  set libs {}
  foreach vt $vt_flavours {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend libs [file join $lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release]
    }
  }
  # macros have a typical view only, so every corner reads it
  foreach master $macro_masters {
    lappend libs [file join $lib_dir $master.lib]
  }
  return $libs
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs [file join $lef_dir asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef]
}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs [file join $lef_dir $master.lef]
}
