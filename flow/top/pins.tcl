# Top pin sides

# L2 pins of port p stand on the north edge right above the L2 pins of slice
# p, which keep to the west 8 um of its north edge. For slice 7, under the
# keep-out, they stand at the same x, in the span between slice 6 and the
# keep-out.
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
for {set port 0} {$port < 8} {incr port} {
  set x [expr {[lindex [[$block findInst u_slice$port] getLocation] 0] / $unit}]
  set pins [get_ports [list "l2_valid\[$port\]" "l2_ready\[$port\]" "l2_desc\[[expr {64 * $port + 63}]:[expr {64 * $port}]\]"]]
  set_io_pin_constraint -pin_names $pins -region [format "top:%.3f-%.3f" $x [expr {$x + 8.0}]]
}

# Channel pins of channel c stand on the south edge under slice c, where the
# crossbar's output registers for that channel are placed.
for {set channel 0} {$channel < 8} {incr channel} {
  set x [expr {[lindex [[$block findInst u_slice$channel] getLocation] 0] / $unit}]
  set width [expr {[[[$block findInst u_slice$channel] getMaster] getWidth] / $unit}]
  set pins [get_ports [list "ch_valid\[$channel\]" "ch_credit\[$channel\]" \
    "ch_desc\[[expr {64 * $channel + 63}]:[expr {64 * $channel}]\]"]]
  set_io_pin_constraint -pin_names $pins -region [format "bottom:%.3f-%.3f" $x [expr {$x + $width}]]
}

# Register port, power controls, clocks, resets and scan on the west edge
set_io_pin_constraint -pin_names [get_ports {reg_* pwr_* clk_* rst_* scan_*}] -region left:*

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
