# Top detailed placement

source $::env(FLOW_DIR)/common.tcl
load_stage 3_3_place_global

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

report_placed_timing 3_4_place_detail

# Measure the arbitration wire
# The matcher's registers should lie within about 260 um of every slice's
# batch request pin.
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {![string match u_matcher.* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
set matcher_x [expr {$sum_x / $count / $unit}]
set matcher_y [expr {$sum_y / $count / $unit}]
puts [format "matcher: %d cells centred at (%.1f, %.1f) um" $count $matcher_x $matcher_y]
for {set slice 0} {$slice < 8} {incr slice} {
  set pin [[$block findInst u_slice$slice] findITerm bat_req]
  set box [$pin getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 / $unit - $matcher_x) + abs(([$box yMin] + [$box yMax]) / 2 / $unit - $matcher_y)}]
  puts [format "u_slice%d bat_req: %.1f um from the matcher's centre" $slice $distance]
}
save_stage 3_4_place_detail
