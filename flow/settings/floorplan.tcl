# outline: the targets, and the core in rows and sites derived from 35,354 um2 of synthesized
# cell and macro area at 54% and 1.4 to 1 once the clock gates had taken 780 um2 of feedback
# muxes out (release 1.0 and 1.1: 813 rows and 5,692 sites from 36,140 um2 at RTL freeze);
# a later netlist may fill it to core_utilization_max
set core_utilization 0.54
set core_aspect 1.4
set core_rows 801
set core_sites 5607
set core_utilization_max 0.56
set core_margin 2.16
# The south band under the bank array comes out 49.7 um tall on release 1.2. On release 1.1 no
# 10 um bin of the band was over 45% full, and east of x = 180 um it held 4% (density record),
# so the guard stands a little below the new band.
set south_band_min 45.0
set west_region_min 80.0
set slvt_share_max 0.25

# macros
set bank_channel 14.0
set macro_halo 2.0
# The supply grid keeps its core straps 1 um from the macros, inside the rows' 2 um halo, so
# that a strap reaches past the top rail of each row beside a macro and gives that rail its
# via stack: a keep-out equal to the rows' halo leaves out a stack that would reach a few nm
# into it, and the rail is then fed along itself from the next strap beyond the macro. The
# floorplan stage stops if a rail end lies farther than one strap pitch from a strap via.
set grid_macro_halo 1.0
set rail_feed_max 10.8
set macro_pin_layer M4

# pins, by edge and in order along the edge
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_pitch 0.96
set pin_pitch_min 0.384
set pin_corner_gap 4.0

# taps
set tap_distance 25.0
