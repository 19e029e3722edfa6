# The global route estimate keeps to the tracks. Left free, laypnr routes the
# upper layers off them on some runs only, which moved the die's capacity by
# 20% between two placements (GRT-9013).
set global_route_options {-keep_to_tracks}

# The grid is fed over its met5 pins, as sign-off feeds a block.
set power_grid_options {-fed_at_ports}
