# Top placement regions

# The band under the slices follows the data flow from north to south in
# three strips: the slices' output clamps under each slice, then the register
# block at the west end and the matcher in the middle, then the crossbar with
# its channel registers under their ch_* pins. Synthesis names every cell after
# its module, so a region takes a whole module by name. Note that global
# placement keeps all other cells out of a region, whatever its type.
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / $unit}]
set core_y1 [expr {[$core yMin] / $unit}]
set core_x2 [expr {[$core xMax] / $unit}]
set core_y2 [expr {[$core yMax] / $unit}]
set slices {}
for {set slice 0} {$slice < 8} {incr slice} {
  set box [[$block findInst u_slice$slice] getBBox]
  lappend slices [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
    [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
}
set band_top [expr {[lindex $slices 0 1] - 1.0}]
set strip_bottom [expr {[lindex $slices 7 1]}]
set strip_top [expr {$band_top - 21.0}]

# Names are matched without the escapes that the database keeps before
# brackets.
proc make_region {name box patterns {exclude {}}} {
  global block unit
  set region [odb::dbRegion_create $block $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}] \
    [expr {round($x2 * $unit)}] [expr {round($y2 * $unit)}]
  $region setRegionType INCLUSIVE
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL"} continue
    set cell_name [string map {\\ {}} [$inst getName]]
    set excluded 0
    foreach pattern $exclude {
      if {[string match $pattern $cell_name]} {
        set excluded 1
      }
    }
    if {$excluded} continue
    foreach pattern $patterns {
      if {[string match $pattern $cell_name]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "region $name holds no cell"
  }
  puts [format "region %s: %d cells in (%.1f, %.1f) - (%.1f, %.1f)" $name $count $x1 $y1 $x2 $y2]
}

# Area of the cells whose names match
proc cell_area {patterns} {
  global block unit
  set area 0.0
  foreach inst [$block getInsts] {
    set cell_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $cell_name]} {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
        break
      }
    }
  }
  return $area
}


# Matcher in the middle
# The matcher, with the channel hash that synthesis merged into it, stands in
# the middle strip, sized for half density. With it stand:
# - the clamps of every slice's batch offer and the slices' clamp_n
#   registers, one a slice, beside them. The clamp enable and the offers
#   both lie on the arbitration path, so with the offer clamps under their
#   slices the enable would reach them late, ahead of the hash. Here the
#   long wire is the offer's own, from the slice pin to its clamp.
# - the clk_mp side of the configuration, which holds the hash masks and
#   reaches all eight slices.
# - the clk_mp reset synchronizer, whose output reaches every clk_mp register
#   of the top and the clamp enable.
set offer_clamps {}
for {set slice 0} {$slice < 8} {incr slice} {
  for {set bit 0} {$bit < 49} {incr bit} {
    lappend offer_clamps "u_clamp$slice.g_clamp\\\[$bit\\\].*"
  }
}
set matcher_cells [concat [list "u_matcher.*" "u_config.*" "u_power_sequencer.clamp_n\\\[*" \
  "u_reset_sync_mp.*"] $offer_clamps]
set strip_height [expr {$strip_top - $strip_bottom}]
set half_width [expr {max(60.0, [cell_area $matcher_cells] / 0.5 / $strip_height / 2)}]

# Centre the matcher where its distance to slice 0's bat_req pin equals that
# to slice 7's, which stands lower and further from the middle.
set strip_middle [expr {($strip_bottom + $strip_top) / 2}]
foreach slice {0 7} {
  set box [[[$block findInst u_slice$slice] findITerm bat_req] getBBox]
  set pin_x($slice) [expr {([$box xMin] + [$box xMax]) / 2 / $unit}]
  set pin_y($slice) [expr {([$box yMin] + [$box yMax]) / 2 / $unit}]
}
set middle [expr {($pin_x(0) + $pin_x(7) + abs($strip_middle - $pin_y(7)) - abs($pin_y(0) - $strip_middle)) / 2}]
make_region matcher [list [expr {$middle - $half_width}] $strip_bottom \
  [expr {$middle + $half_width}] $strip_top] $matcher_cells

# Register block and power sequencer at the west end
# The clamps of the slices' scan outputs stand there too, next to the
# scan_out pins, so that the long wire of each chain is the slice's own.
set scan_clamps {}
for {set slice 0} {$slice < 8} {incr slice} {
  for {set bit 117} {$bit < 121} {incr bit} {
    lappend scan_clamps "u_clamp$slice.g_clamp\\\[$bit\\\].*"
  }
}
#
# The slices' reset registers (slice_rst_n, one a slice) join no region, and
# settle between the sequencer and their slices. Boxes under each slice were
# tried: eight lone registers across the die took the clock tree to 660 ps
# and left setup 52 ps short at detailed routing, against +74 ps without.
set register_cells [concat [list "u_register_block.*" "u_power_sequencer.*" "u_reset_sync_reg.*"] \
  $scan_clamps]
set slice_resets [list "u_power_sequencer.slice_rst_n\\\[*"]
set register_width [expr {max(60.0, [cell_area $register_cells] / 0.5 / $strip_height)}]
make_region registers [list $core_x1 $strip_bottom [expr {$core_x1 + $register_width}] $strip_top] \
  $register_cells $slice_resets

# Crossbar along the south edge
# One strip under all slices, as high as the band under slice 7 allows, holds
# the crossbar. Its channel registers settle under their ch_* pins, which the
# pin placement puts under each slice, and its multiplexers between them.
# The other clamps need no region: each sits under its slice's pin.
set crossbar_top [expr {[lindex $slices 7 1] - 1.0}]
make_region crossbar [list [lindex $slices 0 0] $core_y1 [lindex $slices 7 2] $crossbar_top] \
  [list "u_crossbar.*"]

# Ready clamps at the north edge
# Each l2_ready clamp stands in the strip above the slices, beside its L2
# pins, so the ready signal goes straight up to its port. Slice 7's stand
# west of the keep-out, above the channel that its L2 wires follow.
for {set slice 0} {$slice < 8} {incr slice} {
  lassign [lindex $slices $slice] x1 y1 x2 y2
  set top_y [lindex $slices 0 3]
  make_region ready_$slice [list $x1 [expr {$top_y + 1.0}] [expr {$x1 + 8.0}] $core_y2] \
    [list "u_ready_clamp$slice.*"]
}
