# Top floorplan

source $::env(FLOW_DIR)/common.tcl

read_physical
read_timing
read_verilog $build/1_synth.v
link_design $design
read_constraints

# Slice size from its abstract
set slice_master [[ord::get_db] findMaster morlaix_slice]
set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set slice_width [expr {[$slice_master getWidth] / $unit}]
set slice_height [expr {[$slice_master getHeight] / $unit}]

# Size the die
# The die is eight slices and seven channels of at most 12 um wide, with 5 um
# margins, and half as high. Slices stand on a pitch that is a multiple of
# 0.432 um, so that their M5 pins meet the top's tracks and the rows' sites,
# and on whole rows in y, since they have no pins on their east and west
# edges. Seven slices line the north edge. Slice 7 takes the eighth place at
# the east end, 4 um below the 50 um keep-out. The slice is shaped for a
# 15 um band under slice 7, and rounding here may take up to 3 um of it; 12 um
# still holds its offer clamps and the registers of channel 7 at low density.
set margin 5.0
set channel 12.0
set keepout 50.0
set keepout_gap 4.0
set least_band 12.0
set x_grid 0.432
set y_grid 0.27
set pitch [expr {floor(($slice_width + $channel) / $x_grid) * $x_grid}]
set first_x [expr {ceil($margin / $x_grid) * $x_grid}]
set die_width [expr {ceil(($first_x + 7 * $pitch + $slice_width + $margin) / $x_grid) * $x_grid}]
set die_height [expr {ceil($die_width / 2 / $y_grid) * $y_grid}]
set row_y [expr {floor(($die_height - $margin - $slice_height) / $y_grid) * $y_grid}]
set last_y [expr {floor(($die_height - $keepout - $keepout_gap - $slice_height) / $y_grid) * $y_grid}]
puts [format "slice %.3f x %.3f um, pitch %.3f um, channels %.3f um" \
  $slice_width $slice_height $pitch [expr {$pitch - $slice_width}]]
puts [format "die %.3f x %.3f um, south band %.1f um, band under slice 7 %.1f um" \
  $die_width $die_height $row_y $last_y]
if {$last_y < $least_band} {
  error "slice 7 leaves only $last_y um under it"
}

# Core inset for the pins
set core_margin 1.08
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
    [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_layers

# Place the slices
# Slices 0 to 6 in one row under the north edge, slice 7 at the east end
# below the keep-out. All stand in R0, so their L2 pins (the west 8 um of
# their north edge) lie clear of the keep-out.
set slice_x {}
for {set slice 0} {$slice < 8} {incr slice} {
  set x [expr {$first_x + $slice * $pitch}]
  set y [expr {$slice < 7 ? $row_y : $last_y}]
  place_macro -macro_name u_slice$slice -location [list $x $y] -orientation R0
  lappend slice_x $x
  puts [format "u_slice%d at (%.3f, %.3f)" $slice $x $y]
}

# Close the keep-out
# The north-east corner is closed to cells and to routing on M1 to M7.
set keepout_x [expr {$die_width - $keepout}]
set keepout_y [expr {$die_height - $keepout}]
create_blockage -region [list $keepout_x $keepout_y $die_width $die_height]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($keepout_x * $unit)}] [expr {round($keepout_y * $unit)}] \
    [expr {round($die_width * $unit)}] [expr {round($die_height * $unit)}]
}
if {[lindex $slice_x 7] + 8.0 + 1.0 > $keepout_x} {
  error "slice 7's L2 pins would lie under the keep-out"
}

# Cut the rows at the keep-out
# Rows that reach into the keep-out end 1 um short of it, so that no tap or
# endcap stands there.
set cut_x [expr {round(($keepout_x - 1.0) * $unit)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($keepout_y * $unit) || [$box xMax] <= $cut_x} continue
  set site_master [$row getSite]
  set sites [expr {($cut_x - [$box xMin]) / [$site_master getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site_master [lindex $origin 0] [lindex $origin 1] \
      $orient HORIZONTAL $sites [$site_master getWidth]
  }
}

# Insert taps
# Rows in the 12 um channels are too short for taps and are cut, so the
# channels carry wires only.
set halo 1.0
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# Place pins by interface
source $::env(FLOW_DIR)/top/pins.tcl

report_design_area
save_stage 2_1_floorplan
