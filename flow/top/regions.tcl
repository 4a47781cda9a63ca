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
proc make_region {name boxes patterns {exclude {}}} {
  global block unit
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}] \
      [expr {round($x2 * $unit)}] [expr {round($y2 * $unit)}]
  }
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
  puts [format "region %s: %d cells in %s" $name $count $boxes]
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


# Clamps under each slice
# Every clamp of a slice, with the slice's own clamp-enable register, stands
# in a strip right under the slice's south pins, so that each slice output
# reaches its clamp over a few microns of wire and never through a buffer.
# The long wires to the matcher, the crossbar and the scan ports start at the
# clamps' outputs, on VDD. The strip under slice 7 lies in the crossbar's
# band, which leaves room for it.
set clamp_height 4.0
set clamp_boxes {}
for {set slice 0} {$slice < 8} {incr slice} {
  lassign [lindex $slices $slice] x1 y1 x2 y2
  set box [list $x1 [expr {$y1 - 1.0 - $clamp_height}] $x2 [expr {$y1 - 1.0}]]
  lappend clamp_boxes $box
  make_region clamps_$slice [list $box] \
    [list "u_clamp$slice.*" "u_power_sequencer.clamp_n\\\[$slice\\\]*"]
}

# Keep the crossings as drawn
# Repair must neither buffer a net from a slice output to its clamp, nor
# resize a clamp off the isolation cell that the UPF names.
set kept_nets 0
set kept_clamps 0
for {set slice 0} {$slice < 8} {incr slice} {
  set slice_inst [$block findInst u_slice$slice]
  foreach iterm [$slice_inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    $net setDoNotTouch 1
    incr kept_nets
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {$inst eq $slice_inst} continue
      $inst setDoNotTouch 1
      incr kept_clamps
    }
  }
}
puts "kept $kept_nets slice output nets and $kept_clamps clamps out of repair"

# Matcher in the middle
# The matcher, with the channel hash that synthesis merged into it, stands in
# the middle strip, sized for half density. With it stand the clk_mp side of
# the configuration, which holds the hash masks and reaches all eight slices,
# and the clk_mp reset synchronizer, whose output reaches every clk_mp
# register of the top.
set matcher_cells [list "u_matcher.*" "u_config.*" "u_reset_sync_mp.*"]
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
make_region matcher [list [list [expr {$middle - $half_width}] $strip_bottom \
  [expr {$middle + $half_width}] $strip_top]] $matcher_cells

# Register block and power sequencer at the west end
# The slices' reset registers (slice_rst_n, one a slice) join no region, and
# settle between the sequencer and their slices. Boxes under each slice were
# tried: eight lone registers across the die took the clock tree to 660 ps
# and left setup 52 ps short at detailed routing, against +74 ps without.
set register_cells [list "u_register_block.*" "u_power_sequencer.*" "u_reset_sync_reg.*"]
set slice_resets [list "u_power_sequencer.slice_rst_n\\\[*"]
set register_width [expr {max(60.0, [cell_area $register_cells] / 0.5 / $strip_height)}]
make_region registers [list [list $core_x1 $strip_bottom [expr {$core_x1 + $register_width}] $strip_top]] \
  $register_cells $slice_resets

# Crossbar along the south edge
# One strip under all slices, as high as the band under slice 7 allows, holds
# the crossbar. Its channel registers settle under their ch_* pins, which the
# pin placement puts under each slice, and its multiplexers between them.
# Under slice 7 the strip stops below that slice's clamps.
set crossbar_top [expr {[lindex $slices 7 1] - 1.0}]
lassign [lindex $clamp_boxes 7] clamp7_x1 clamp7_y1 clamp7_x2
make_region crossbar [list \
  [list [lindex $slices 0 0] $core_y1 $clamp7_x1 $crossbar_top] \
  [list $clamp7_x1 $core_y1 [lindex $slices 7 2] [expr {$clamp7_y1 - 0.5}]]] \
  [list "u_crossbar.*"]

# Ready clamps at the north edge
# Each l2_ready clamp stands in the strip above the slices, beside its L2
# pins, so the ready signal goes straight up to its port. Slice 7's stand
# west of the keep-out, above the channel that its L2 wires follow.
for {set slice 0} {$slice < 8} {incr slice} {
  lassign [lindex $slices $slice] x1 y1 x2 y2
  set top_y [lindex $slices 0 3]
  make_region ready_$slice [list [list $x1 [expr {$top_y + 1.0}] [expr {$x1 + 8.0}] $core_y2]] \
    [list "u_ready_clamp$slice.*"]
}
