# Floorplan check

# Read the settings
# The level (slice or top), its placed DEF and the kit come from the
# environment, and the slice's abstract (MACRO_LEFS) for the top.
set level $::env(CHECK_LEVEL)
set def $::env(CHECK_DEF)
set platform $::env(PLATFORM_DIR)
if {$level ni {slice top}} {
  puts "FAIL setup: CHECK_LEVEL is $level, not slice or top"
  exit 1
}
set failures 0

# Print one check, and count a miss
proc report {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}
read_def $def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "checking $level in $def"

# Targets by level
# The top has no target of its own, so its bound only catches a band that
# its cells overfill.
if {$level eq "slice"} {
  # The floorplan sizes the slice for 53% with taps, which reads 52.5% here
  # without them, and layout then adds 2.7 points (run signoff-clean-4). The
  # band allows twice that growth above and a core 5% too large below.
  set utilization_range {0.50 0.58}
  set top_signal_layer M6
  set chains 4
  set north_ports {l2_*}
  set west_ports {}
} else {
  set utilization_range {0.30 0.75}
  set top_signal_layer M7
  set chains 35
  set north_ports {l2_*}
  set west_ports {reg_* pwr_* clk_* rst_* scan_*}
}
set slvt_limit 0.28

# Sort the instances
# Fill, decap and tap cells have no logic and are left out of the cell area.
# Fill takes every free site of a routed level, so counting it would read
# near 90% there against the placed level's figure.
set physical_only {CORE_SPACER CORE_WELLTAP ENDCAP*}
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set macros {}
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set type [$master getType]
  if {[lsearch -glob $physical_only $type] >= 0} {
    incr skipped
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {$type ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# Utilization
# Standard cells and macros over the core area
set core_area [expr {[$core dx] * [$core dy] / $unit / $unit}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_range low high
report utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of a %.1f um2 core (%.0f%% to %.0f%%), %d fill, decap and tap cells left out" \
    [expr {$utilization * 100}] $core_area [expr {$low * 100}] [expr {$high * 100}] $skipped]

# Threshold mix
if {$cells == 0} {
  report slvt_share 0 "no logic cells found"
} else {
  set share [expr {double($slvt) / $cells}]
  report slvt_share [expr {$share <= $slvt_limit}] \
    [format "%d of %d cells SLVT, %.1f%% (at most %.0f%%)" $slvt $cells [expr {$share * 100}] \
      [expr {$slvt_limit * 100}]]
}

# Pin sides
proc port_side {bterm die} {
  set box [$bterm getBBox]
  set sides {}
  if {[$box yMax] >= [$die yMax]} { lappend sides north }
  if {[$box yMin] <= [$die yMin]} { lappend sides south }
  if {[$box xMin] <= [$die xMin]} { lappend sides west }
  if {[$box xMax] >= [$die xMax]} { lappend sides east }
  return $sides
}
set wrong {}
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want south
  foreach pattern $north_ports {
    if {[string match $pattern $name]} { set want north }
  }
  foreach pattern $west_ports {
    if {[string match $pattern $name]} { set want west }
  }
  set sides [port_side $bterm $die]
  if {$sides eq ""} {
    incr unplaced
    lappend wrong "$name (not on an edge)"
  } elseif {$want ni $sides} {
    lappend wrong "$name ($sides, not $want)"
  }
}
report pin_sides [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "[llength $wrong] ports off their side, such as [lrange $wrong 0 4]" : "every signal port on its edge"}]

# SRAMs
# Each SRAM stands in R0 with its pin edge (the left one) facing the logic, so
# no cell may lie east of the SRAM column.
set srams [lmap inst $macros {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set inst
}]
if {$level eq "slice"} {
  if {[llength $srams] != 5} {
    report sram_count 0 "[llength $srams] SRAMs, not 5"
  } else {
    report sram_count 1 "5 SRAMs"
  }
  set column_east 0
  set column_west 1e12
  set turned {}
  foreach inst $srams {
    set box [$inst getBBox]
    set column_west [expr {min($column_west, [$box xMin])}]
    set column_east [expr {max($column_east, [$box xMax])}]
    if {[$inst getOrient] ne "R0"} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
  report sram_orientation [expr {[llength $turned] == 0}] \
    [expr {[llength $turned] ? "not R0: $turned" : "every SRAM in R0"}]
  set behind 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    foreach sram $srams {
      set column [$sram getBBox]
      if {[$box xMin] >= [$column xMin] && [$box yMax] > [$column yMin] && [$box yMin] < [$column yMax]} {
        incr behind
      }
    }
  }
  report sram_pins_face_logic [expr {$behind == 0 && [llength $srams] > 0}] \
    "$behind cells beside the SRAMs east of their pin edge at x = [expr {$column_west / $unit}] um"
}

# Routed shapes of a net
# Returns {bottom top xmin ymin xmax ymax} for each segment and via of the
# net's wire, with the routing levels that it touches. A via counts on both
# of its metal layers, so a via up to a barred layer is caught as well.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bottom [[$via getBottomLayer] getRoutingLevel]
        set top [[$via getTopLayer] getRoutingLevel]
      } else {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} {
          error "net [$net getName]: a wire segment without a layer"
        }
        set bottom [$layer getRoutingLevel]
        set top $bottom
      }
      set box [$shape getBox]
      lappend shapes [list $bottom $top [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# Keep-out
# A 50 x 50 um square in the north-east corner of the top is closed to cells
# and to routing on M1 to M7.
if {$level eq "top"} {
  set size [expr {int(50 * $unit)}]
  set x1 [expr {[$die xMax] - $size}]
  set y1 [expr {[$die yMax] - $size}]
  set x2 [$die xMax]
  set y2 [$die yMax]
  proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
  }
  proc covers {box x1 y1 x2 y2} {
    expr {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2}
  }
  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
      lappend inside [$inst getName]
    }
  }
  report keepout_cells [expr {[llength $inside] == 0}] \
    "[llength $inside] instances in the keep-out [lrange $inside 0 2]"
  set blocked 0
  foreach blockage [$block getBlockages] {
    if {[covers [$blockage getBBox] $x1 $y1 $x2 $y2] && [$blockage getMaxDensity] == 0} {
      set blocked 1
    }
  }
  report keepout_placement_blockage $blocked "placement blockage over the keep-out"
  set missing {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set found 0
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer &&
          [covers [$obstruction getBBox] $x1 $y1 $x2 $y2]} {
        set found 1
      }
    }
    if {!$found} { lappend missing $layer }
  }
  report keepout_routing_blockages [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? "no routing blockage on $missing" : "routing blockages on M1 to M7"}]
  set wired {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] > 7} continue
        if {[overlaps $wire $x1 $y1 $x2 $y2]} {
          lappend wired "[$net getName] [$layer getName]"
        }
      }
    }
    foreach shape [wire_shapes $net] {
      lassign $shape bottom top xmin ymin xmax ymax
      if {$top == 0 || $bottom > 7} continue
      if {$xmin < $x2 && $xmax > $x1 && $ymin < $y2 && $ymax > $y1} {
        lappend wired "[$net getName] [[$tech findRoutingLayer $bottom] getName]"
        break
      }
    }
  }
  report keepout_routing [expr {[llength $wired] == 0}] \
    "[llength $wired] nets with wires on M1 to M7 in the keep-out [lrange $wired 0 2]"
}

# Routing layers
# Pins, and wires where the level is routed, stay at or below the top layer.
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set shapes [wire_shapes $net]
  if {[llength $shapes] == 0} continue
  incr routed
  foreach shape $shapes {
    if {[lindex $shape 1] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
report routing_layers [expr {[llength $high] == 0}] \
  "[llength $high] signal pins or nets above $top_signal_layer, $routed routed nets read"

# Scan chains
# A chain runs from scan_in[i] over SI and QN of scan flops to scan_out[i],
# at the top also across a slice's scan pins.
proc chain_step {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list [$iterm getInst] 0]
    }
  }
  # Follow buffer trees that repair put into the chain, counting inverters
  if {$depth > 16} { return "" }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKBUF|CKINV)} $master]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [chain_step [$out getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return [list [lindex $found 0] [expr {[lindex $found 1] + [regexp {^(INV|CKINV)} $master]}]]
        }
      }
    }
  }
  return ""
}
proc slice_scan_pin {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
      return $iterm
    }
  }
  if {$depth > 8} { return "" }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|CKBUF)} [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [slice_scan_pin [$out getNet] [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
      }
    }
  }
  return ""
}
# Follow a chain's tail through buffers and clamps to its port
# The tail of a far slice's chain crosses the die through a clamp, up to a
# dozen repair buffers and the port's own buffer, so the search goes 24 cells
# deep, visiting each net once.
proc reaches_port {net port} {
  set front [list $net]
  set seen [dict create [$net getName] 1]
  for {set depth 0} {$depth <= 24 && [llength $front]} {incr depth} {
    set next {}
    foreach current $front {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set sequential 0
        foreach mterm [[$inst getMaster] getMTerms] {
          if {[$mterm getSigType] eq "CLOCK"} { set sequential 1 }
        }
        if {$sequential} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            set name [[$out getNet] getName]
            if {![dict exists $seen $name]} {
              dict set seen $name 1
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return 0
}
set complete 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set in [$block findBTerm "scan_in\[$chain\]"]
  if {$in eq "NULL" || [$in getNet] eq "NULL"} {
    lappend lengths "$chain:no-input"
    continue
  }
  set net [$in getNet]
  set length 0
  set inversions 0
  set through ""
  while {1} {
    set step [chain_step $net]
    if {$step eq ""} break
    lassign $step inst inverters
    incr length
    incr inversions [expr {$inverters + 1}]
    set qn ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "QN"} { set qn [$iterm getNet] }
    }
    if {$qn eq "" || $qn eq "NULL" || $length > 100000} break
    set net $qn
  }
  if {$length == 0} {
    set iterm [slice_scan_pin $net]
    if {$iterm ne ""} {
      set slice [$iterm getInst]
      set pin [string map {scan_in scan_out} [[$iterm getMTerm] getName]]
      foreach out [$slice getITerms] {
        if {[[$out getMTerm] getName] eq $pin} { set net [$out getNet] }
      }
      set through [$slice getName]
    }
  }
  if {$net ne "NULL" && ($length > 0 || $through ne "") && [reaches_port $net "scan_out\[$chain\]"]} {
    incr complete
    lappend lengths [expr {$through ne "" ? "$chain:$through" : "$chain:$length[expr {$inversions % 2 ? {:inverting} : {}}]"}]
  } else {
    lappend lengths "$chain:open"
  }
}
report scan_chains [expr {$complete == $chains}] \
  "$complete of $chains chains run from scan_in to scan_out ([expr {$chains > 8 ? "[lrange $lengths 0 3] .. [lrange $lengths end-2 end]" : $lengths}])"

# Exit with 1 on a miss
if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
