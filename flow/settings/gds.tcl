set layer_tech [file join $kit_dir KLayout asap7.lyt]
set cell_gds [lmap vt $vt_flavours {file join $kit_dir gds asap7sc7p5t_28_[dict get $vt_suffix $vt]_220121a.gds}]
# the SRAM macros have a LEF view only
set gds_allow_empty {fakeram.*}
