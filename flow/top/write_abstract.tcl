# Top abstract

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Find the keep-out
# It is the one full placement blockage of the floorplan. Every routing
# layer that the floorplan closes on the same box is opened there in the
# abstract, and the rest stay closed over it.
set keepout {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] != 0} continue
  set box [$blockage getBBox]
  lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $keepout] != 1} {
  error "expected one full placement blockage for the keep-out, found [llength $keepout]"
}
set keepout [lindex $keepout 0]
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
lassign $die_box die_x1 die_y1 die_x2 die_y2
if {$keep_x2 != $die_x2 || $keep_y2 != $die_y2 || $keep_x1 <= $die_x1 || $keep_y1 <= $die_y1} {
  error "keep-out $keepout is not the north-east corner of the die $die_box"
}
set open_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
    lappend open_layers [[$box getTechLayer] getName]
  }
}
if {[llength $open_layers] == 0} {
  error "no routing obstruction on the keep-out $keepout"
}

# Check that no cell stands in the keep-out
# The abstract closes the cells' implant layers over the whole outline, and
# they open over the keep-out as well, which holds none of the block's cells.
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < $keep_x2 && [$box xMax] > $keep_x1 && [$box yMin] < $keep_y2 && [$box yMax] > $keep_y1} {
    error "instance [$inst getName] lies in the keep-out"
  }
}

# Write the abstract with every occupied layer closed
close [file tempfile bloated ${design}_abstract.lef]
write_abstract_lef -bloat_occupied_layers $bloated

# Replace the obstructions
# Each layer of the written OBS must hold the whole outline as one RECT. An
# open layer gets the outline less the keep-out as two RECTs, south of the
# keep-out and west of it, in block coordinates.
proc microns {value} {
  global unit
  set text [expr {$value / double($unit)}]
  regsub {\.0$} $text {} text
  return $text
}
proc lef_rect {x1 y1 x2 y2} {
  global die_x1 die_y1
  format "     RECT  %s %s %s %s ;" [microns [expr {$x1 - $die_x1}]] [microns [expr {$y1 - $die_y1}]] \
    [microns [expr {$x2 - $die_x1}]] [microns [expr {$y2 - $die_y1}]]
}
set outline [list 0 0 [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}]]
set whole [lef_rect {*}$die_box]
set south [lef_rect $die_x1 $die_y1 $die_x2 $keep_y1]
set west [lef_rect $die_x1 $keep_y1 $keep_x1 $die_y2]

set source [open $bloated]
set lines [split [string trimright [read $source] \n] \n]
close $source
set start [lsearch -exact $lines "  OBS"]
set finish [lsearch -exact -start [expr {max($start, 0)}] $lines "  END"]
if {$start < 0 || $finish < 0} {
  error "$bloated has no OBS section"
}
set tech [[ord::get_db] getTech]
set obstructions {}
set layer ""
foreach line [lrange $lines [expr {$start + 1}] [expr {$finish - 1}]] {
  if {$layer eq "" && [regexp {^\s*LAYER\s+(\S+)\s*;$} $line -> layer]} {
    if {[$tech findLayer $layer] eq "NULL"} {
      error "$bloated: OBS names layer $layer, which the technology lacks"
    }
    lappend obstructions "    LAYER $layer ;"
    continue
  }
  set rect {}
  if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x1 y1 x2 y2]} {
    foreach value [list $x1 $y1 $x2 $y2] {
      lappend rect [expr {round($value * $unit)}]
    }
  }
  if {$layer eq "" || $rect ne $outline} {
    error "$bloated: unexpected line in OBS: '$line'"
  }
  if {$layer in $open_layers || [[$tech findLayer $layer] getType] eq "IMPLANT"} {
    lappend obstructions $south $west
    puts "abstract: $layer open over the keep-out"
  } else {
    lappend obstructions $whole
    puts "abstract: $layer closed over the whole outline"
  }
  set layer ""
}
if {$layer ne ""} {
  error "$bloated: OBS layer $layer has no RECT"
}
set missing {}
foreach layer $open_layers {
  if {[lsearch -exact $obstructions "    LAYER $layer ;"] < 0} {
    lappend missing $layer
  }
}
if {[llength $missing]} {
  error "$bloated: no obstruction on $missing"
}

# Save the abstract
set lef [file join $views $design.lef]
set target [open $lef.new w]
puts $target [join [concat [lrange $lines 0 $start] $obstructions [lrange $lines $finish end]] \n]
close $target
file rename -force $lef.new $lef
file delete $bloated
puts [format "abstract: keep-out (%s, %s) to (%s, %s) um open on %s, written to %s" \
  [microns [expr {$keep_x1 - $die_x1}]] [microns [expr {$keep_y1 - $die_y1}]] \
  [microns [expr {$keep_x2 - $die_x1}]] [microns [expr {$keep_y2 - $die_y1}]] $open_layers $lef]
