# global route capacity kept back on every signal layer, as the kit's own flow does
set route_adjustment 0.25

# repair on global routes, in ps
set setup_margin 5
set hold_margin 12

set route_end_iteration 64
