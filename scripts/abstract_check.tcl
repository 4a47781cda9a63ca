# Abstract check of the top

# Read the settings
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/morlaix/$stage.odb"}]
set lef [expr {[info exists ::env(ABSTRACT_LEF)] ? $::env(ABSTRACT_LEF) : "build/handoff/morlaix/morlaix.lef"}]
set design morlaix
set keepout_size 50.0
set open_layers {M1 M2 M3 M4 M5 M6 M7}
set closed_layers {M8 M9}
set failures 0

proc report {name ok detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} { incr failures }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "abstract check: FAIL ($failures failed)"
    exit 1
  }
  puts "abstract check: PASS"
  exit 0
}

# Stop on a missing input
foreach file [list $database $lef] {
  if {![file readable $file]} {
    report inputs 0 "missing input $file"
  }
}
if {$failures} { finish }

# Read the die and the keep-out from the database
# The keep-out is the full placement blockage of the floorplan, and the
# specification puts it as a 50 um square at the north-east corner.
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set width [expr {[$die xMax] - $die_x}]
set height [expr {[$die yMax] - $die_y}]
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] != 0} continue
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[$box xMin] - $die_x}] [expr {[$box yMin] - $die_y}] \
    [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]]
}
set db_unit [$block getDbUnitsPerMicron]
set side [expr {round($keepout_size * $db_unit)}]
set expected [list [expr {$width - $side}] [expr {$height - $side}] $width $height]
report keepout_in_database [expr {$keepouts eq [list $expected]}] \
  "full placement blockages $keepouts, expected one at $expected (database units, block coordinates)"
if {$failures} { finish }
lassign $expected keep_x1 keep_y1 keep_x2 keep_y2

# Parse the abstract
# Every statement stands on a line of its own, as the router writes it. A
# line that matches none of the patterns of its section is a failure.
set number {-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}
set lef_unit ""
set macros {}
set size {}
set origin {0 0}
set section library
set layer ""
set obstructions [dict create]
set pin_shapes {}
set unparsed {}
set source [open $lef]
set line_number 0
while {[gets $source line] >= 0} {
  incr line_number
  regsub {#.*$} $line {} line
  set line [string trim $line]
  if {$line eq ""} continue
  set shape {}
  switch -- $section {
    library {
      if {[regexp {^(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+") ;$} $line]} continue
      if {$line eq "UNITS"} { set section units; continue }
      if {[regexp {^MACRO (\S+)$} $line -> name]} { lappend macros $name; set section macro; continue }
      if {$line eq "END LIBRARY"} { set section done; continue }
    }
    units {
      if {[regexp {^DATABASE MICRONS ([0-9]+) ;$} $line -> lef_unit]} continue
      if {$line eq "END UNITS"} { set section library; continue }
    }
    macro {
      if {[regexp {^(FOREIGN \S+ \S+ \S+|CLASS BLOCK|SYMMETRY [XYR90 ]+) ;$} $line]} continue
      if {[regexp "^SIZE ($number) BY ($number) ;$" $line -> size_x size_y]} {
        set size [list $size_x $size_y]
        continue
      }
      if {[regexp "^ORIGIN ($number) ($number) ;$" $line -> origin_x origin_y]} {
        set origin [list $origin_x $origin_y]
        continue
      }
      if {[regexp {^PIN (\S+)$} $line -> pin]} { set use SIGNAL; set section pin; continue }
      if {$line eq "OBS"} { set section obs; set layer ""; continue }
      if {$line eq "END [lindex $macros end]"} { set section library; continue }
    }
    pin {
      if {[regexp {^(DIRECTION|SHAPE) \S+ ;$} $line]} continue
      if {[regexp {^USE (\S+) ;$} $line -> use]} continue
      if {$line eq "PORT"} { set section port; set layer ""; continue }
      if {$line eq "END $pin"} { set section macro; continue }
    }
    port -
    obs {
      if {[regexp {^LAYER (\S+) ;$} $line -> layer]} continue
      if {$line eq "END"} { set section [expr {$section eq "port" ? "pin" : "macro"}]; continue }
      if {$layer ne "" && $lef_unit ne "" &&
          [regexp "^(RECT|POLYGON)((?: $number)+) ;$" [regsub -all {\s+} $line " "] -> kind values]} {
        set points {}
        foreach value $values {
          lappend points [expr {round($value * $lef_unit)}]
        }
        if {($kind eq "RECT" && [llength $points] == 4) ||
            ($kind eq "POLYGON" && [llength $points] >= 8 && [llength $points] % 2 == 0)} {
          set shape [list $kind $points]
        }
      }
    }
  }
  if {$shape eq ""} {
    lappend unparsed "$line_number: $line"
  } elseif {$section eq "obs"} {
    dict lappend obstructions $layer $shape
  } else {
    lappend pin_shapes [list $pin $use $layer $shape]
  }
}
close $source
report parse [expr {[llength $unparsed] == 0 && $section eq "done"}] \
  "$line_number lines, [llength $unparsed] not understood [lrange $unparsed 0 2], the last one in section $section"
report macro [expr {$macros eq [list $design]}] "macros $macros"
if {$failures} { finish }

# Compare the size with the die
set lef_size {}
foreach value $size {
  lappend lef_size [expr {round($value * $db_unit)}]
}
report size [expr {$lef_size eq [list $width $height] && $origin eq {0 0}}] \
  "SIZE $size, ORIGIN $origin, die [expr {$width / double($db_unit)}] x [expr {$height / double($db_unit)}] um"
set scale [expr {$db_unit / double($lef_unit)}]
foreach name {keep_x1 keep_y1 keep_x2 keep_y2 width height} {
  set $name [expr {round([set $name] / $scale)}]
}
puts [format "keep-out from (%s, %s) to (%s, %s) um in block coordinates" \
  [expr {$keep_x1 / double($lef_unit)}] [expr {$keep_y1 / double($lef_unit)}] \
  [expr {$keep_x2 / double($lef_unit)}] [expr {$keep_y2 / double($lef_unit)}]]

# Test a point against a shape
# Points are given at twice the scale, so cell centres stay integers.
proc contains {shape x y} {
  lassign $shape kind points
  if {$kind eq "RECT"} {
    lassign $points x1 y1 x2 y2
    return [expr {2 * $x1 < $x && $x < 2 * $x2 && 2 * $y1 < $y && $y < 2 * $y2}]
  }
  set inside 0
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index 2} {
    set x1 [expr {2 * [lindex $points $index]}]
    set y1 [expr {2 * [lindex $points $index+1]}]
    set x2 [expr {2 * [lindex $points [expr {($index + 2) % $count}]]}]
    set y2 [expr {2 * [lindex $points [expr {($index + 3) % $count}]]}]
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($x2 - $x1) * ($y - $y1) / double($y2 - $y1)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# Measure the area that shapes cover inside a box
# The box is cut at every edge of the shapes, and each piece counts once if
# its centre lies in a shape. Polygons must be rectilinear for this to hold.
proc covered_area {shapes x1 y1 x2 y2} {
  set xs [list $x1 $x2]
  set ys [list $y1 $y2]
  foreach shape $shapes {
    foreach {x y} [lindex $shape 1] {
      if {$x1 < $x && $x < $x2} { lappend xs $x }
      if {$y1 < $y && $y < $y2} { lappend ys $y }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set bottom [lindex $ys $j]
      set top [lindex $ys $j+1]
      foreach shape $shapes {
        if {[contains $shape [expr {$left + $right}] [expr {$bottom + $top}]]} {
          incr area [expr {($right - $left) * ($top - $bottom)}]
          break
        }
      }
    }
  }
  return $area
}

proc rectilinear {shape} {
  lassign $shape kind points
  if {$kind eq "RECT"} {
    return 1
  }
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index 2} {
    set next [expr {($index + 2) % $count}]
    if {[lindex $points $index] != [lindex $points $next] &&
        [lindex $points $index+1] != [lindex $points $next+1]} {
      return 0
    }
  }
  return 1
}

# Check the obstructions of each layer
# M1 to M7, and the implant layers of the cells, must leave the keep-out
# open and close the rest of the outline. M8 and M9 carry the grid over the
# keep-out and must close the whole outline.
set outline_area [expr {$width * $height}]
set keepout_area [expr {($keep_x2 - $keep_x1) * ($keep_y2 - $keep_y1)}]
set um2 [expr {double($lef_unit) * $lef_unit}]
foreach layer [concat $open_layers $closed_layers] {
  if {![dict exists $obstructions $layer]} {
    report obstruction_$layer 0 "no obstruction on $layer"
  }
}
dict for {layer shapes} $obstructions {
  set bent {}
  foreach shape $shapes {
    if {![rectilinear $shape]} { lappend bent $shape }
  }
  if {[llength $bent]} {
    report obstruction_$layer 0 "[llength $bent] polygons not rectilinear"
    continue
  }
  set tech_layer [$tech findLayer $layer]
  set in_keepout [covered_area $shapes $keep_x1 $keep_y1 $keep_x2 $keep_y2]
  set in_outline [covered_area $shapes 0 0 $width $height]
  set rest [expr {$in_outline - $in_keepout}]
  set finding [format "%d shapes, %.3f um2 of the %.3f um2 keep-out and %.3f um2 of the %.3f um2 outside it closed" \
    [llength $shapes] [expr {$in_keepout / $um2}] [expr {$keepout_area / $um2}] \
    [expr {$rest / $um2}] [expr {($outline_area - $keepout_area) / $um2}]]
  if {$layer in $closed_layers} {
    report obstruction_$layer [expr {$in_outline == $outline_area}] "$finding (must close all)"
  } elseif {$layer in $open_layers || ($tech_layer ne "NULL" && [$tech_layer getType] eq "IMPLANT")} {
    report obstruction_$layer [expr {$in_keepout == 0 && $rest == $outline_area - $keepout_area}] \
      "$finding (must open the keep-out and close the rest)"
  } else {
    report obstruction_$layer 0 "$finding (no rule for this layer)"
  }
}

# Check the pins against the keep-out
# Only the supply pins on M8 and M9 may cross it.
set intruders {}
set supplies [dict create]
foreach item $pin_shapes {
  lassign $item pin use layer shape
  if {[covered_area [list $shape] $keep_x1 $keep_y1 $keep_x2 $keep_y2] == 0} continue
  if {$use in {POWER GROUND} && $layer in $closed_layers} {
    set xs [lsort -integer [dict keys [lindex $shape 1]]]
    dict lappend supplies "$pin on $layer" [format "%s-%s" [expr {[lindex $xs 0] / double($lef_unit)}] \
      [expr {[lindex $xs end] / double($lef_unit)}]]
  } else {
    lappend intruders "$pin $layer"
  }
}
report pins [expr {[llength $intruders] == 0}] \
  "[llength $pin_shapes] pin shapes, [llength $intruders] of them in the keep-out [lrange $intruders 0 2]"
dict for {key spans} $supplies {
  puts "supply pin over the keep-out: $key at x = [join $spans {, }] um"
}

finish
