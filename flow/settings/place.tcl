set place_density 0.62
set placed_utilization_max 0.62
