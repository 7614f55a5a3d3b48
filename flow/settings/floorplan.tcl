# outline: the targets, and the core in rows and sites as fixed at RTL freeze from 36,140 um2
# of synthesized cell and macro area, which a later netlist may fill to core_utilization_max
set core_utilization 0.54
set core_aspect 1.4
set core_rows 813
set core_sites 5692
set core_utilization_max 0.56
set core_margin 2.16
set south_band_min 50.0
set west_region_min 80.0
set slvt_share_max 0.25

# macros
set bank_channel 14.0
set macro_halo 2.0
set macro_pin_layer M4

# pins, by edge and in order along the edge
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_pitch 0.96
set pin_pitch_min 0.384
set pin_corner_gap 4.0

# taps
set tap_distance 25.0
