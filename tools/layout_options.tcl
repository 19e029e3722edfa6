# The global route estimate keeps to the tracks. Left free, laypnr routes the
# upper layers off them on some runs only, which moved the die's capacity by
# 20% between two placements (GRT-9013).
set global_route_options {-keep_to_tracks}

# The grid is fed over its met5 pins, as sign-off feeds a block.
set power_grid_options {-fed_at_ports}

# The tree builder spends skew on timing unless it is bounded. It was seen
# not to hold the bound (tools/README.rst), which stays as the tree's aim.
set tree_options {-no_timing -max_skew 0.2}

# Layer ranges of single nets. The clock range of set_routing_layers does not
# reach the trunk nets, which were seen on met3, and detailed routing lifted
# a few signal nets onto met5 beside the SRAMs.
proc route_nets_on {layers nets} {
  set_net_routing -layers $layers $nets
}

# Antenna repair on detailed routes leaves the wires of the clock trunk and of
# the SRAM pin buffers, which are under dont_touch, as they are. Without this
# option laypnr's repair_antennas may bridge them, and later detailed routes
# move the trunk below met4.
set antenna_hold_options {-spare_given}

# Setup repair on global routes sizes cells and swaps pins only. In release
# 1.4's first layout laypnr's buffering step put in 3,920 buffers and took
# out 1,074 for the last 0.1 ns on the SRAM address paths, which took the
# placed utilization over 70%; sizing alone reached +0.126 ns.
set route_setup_options {-sequence size,swap}

# Hold repair on detailed routes mends only the ends under the margin.
# Without -hold_missed_only laypnr padded ends that already met it as well:
# 2,726 buffers for 28 ends in the same layout, most on scan paths.
set eco_hold_options {-hold_missed_only}
