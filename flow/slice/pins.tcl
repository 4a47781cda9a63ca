# Slice pin sides

# The L2 port comes from the north, everything else faces the top's band in
# the south. Pins on these edges are on M5, within the slice's six layers.
# The L2 pins keep to the west 8 um of the north edge, because at the top
# the rest of slice 7's north edge lies below the keep-out, where no wire may
# reach it.
set l2_span 8.0
set_io_pin_constraint -pin_names [get_ports {l2_*}] -region top:0-$l2_span
set_io_pin_constraint -pin_names [get_ports -filter "name !~ l2_*" *] -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
