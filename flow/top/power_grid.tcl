# Top power grid

source $::env(FLOW_DIR)/common.tcl
load_stage 2_1_floorplan

# Connect supplies
# The top's cells are on VDD. Each slice's own VDD is the switched supply
# VDD_SW, and VSS is common.
add_global_connection -net VDD -inst_pattern {^(?!u_slice[0-7]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern {^u_slice[0-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / $unit}]
set core_y [expr {[$core yMin] / $unit}]

# Read the bump map
# Each bump lists the M9 straps of its own net under its pad.
set bump_file [open power/bumps.csv]
gets $bump_file
set header [gets $bump_file]
if {$header ne "bump,net,x_um,y_um,straps_x_um"} {
  error "power/bumps.csv: unexpected header '$header'"
}
set bumps {}
set vdd_columns {}
while {[gets $bump_file line] >= 0} {
  lassign [split $line ,] name net x y straps
  if {[llength $straps] == 0} {
    error "power/bumps.csv: $name has no strap"
  }
  lappend bumps [list $name $net $y $straps]
  if {$net eq "VDD"} {
    lappend vdd_columns $x
  }
}
close $bump_file

# Slice supply pins
# Every slice has pairs of M6 pin stripes, VDD just above VSS, at one pitch.
set slice0 [$block findInst u_slice0]
foreach pin {VDD VSS} {
  set pin_y($pin) {}
  foreach mpin [[[$slice0 getMaster] findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend pin_y($pin) [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $unit}]
    }
  }
  set pin_y($pin) [lsort -real $pin_y($pin)]
}
set slice_y [expr {[[$slice0 getBBox] yMin] / $unit}]
set pair_y [expr {$slice_y + ([lindex $pin_y(VDD) 0] + [lindex $pin_y(VSS) 0]) / 2}]
set pairs [llength $pin_y(VDD)]
set pin_pitch [expr {([lindex $pin_y(VDD) end] - [lindex $pin_y(VDD) 0]) / ($pairs - 1)}]
puts [format "%d pin stripe pairs %.3f um apart, the first at y = %.3f um" $pairs $pin_pitch $pair_y]

# Core grid
# M1 rails follow the rows, doubled on M2, and meet the M7 straps through a
# via stack. Over the slices M7, M8 and M9 carry VDD_SW and VSS, and VDD only
# on the M9 straps under its bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 straps of the top's own supplies
# Over the slices these give way to the slices' own straps below.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 2.0 -nets {VDD VSS}

# M8 over the slices
# One pair for each pair of pin stripes, VSS below and VDD_SW above, each
# 0.5 um clear of the pair's centre.
set m8_width 1.7
set m8_gap 1.0
set first_vss [expr {$pair_y - $m8_gap / 2 - $m8_width / 2}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_gap -pitch $pin_pitch \
  -offset [expr {$first_vss - $core_y}] -number_of_straps $pairs -nets {VSS VDD_SW}

# M8 under the slices
# pdngen silently drops a strap that comes within 2 um of one from another
# definition, so the last strap here ends over 2 um below the first pair.
set band_pitch 6.0
set band_sets [expr {int(($first_vss - $m8_width / 2 - 2.1 - $core_y - 0.5) / $band_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch $band_pitch -offset 1.5 \
  -number_of_straps $band_sets -nets {VDD VSS}

# M9 straps
# One set of 32 straps 3.125 um apart repeats every two bump columns. Every
# column has a VDD strap in its middle, because both bump rows over the south
# band hold VDD bumps. One column lies over VSS, VDD_SW, VDD, VDD_SW, VSS, the
# next one over VDD_SW, VSS, VDD, VSS, VDD_SW, and between the columns VDD_SW
# and VSS take turns.
set m9_step 3.125
set m9_set 32
set lanes [dict create 0 {VSS VDD_SW VDD VDD_SW VSS} 16 {VDD_SW VSS VDD VSS VDD_SW}]
set m9_nets [lrepeat $m9_set ""]
dict for {centre nets} $lanes {
  for {set index 0} {$index < 5} {incr index} {
    lset m9_nets [expr {($centre + $index - 2) % $m9_set}] [lindex $nets $index]
  }
}
for {set index 0} {$index < $m9_set} {incr index} {
  if {[lindex $m9_nets $index] eq ""} {
    set before [lindex $m9_nets [expr {($index - 1) % $m9_set}]]
    lset m9_nets $index [expr {$before eq "VSS" ? "VDD_SW" : "VSS"}]
  }
}

# Start the set as far left as the core allows
# The set's first strap is the VDD strap of a column with VDD bumps.
set first_column [lindex [lsort -real $vdd_columns] 0]
set shift [expr {int(($first_column - $core_x - 1.0) / $m9_step)}]
set m9_nets [concat [lrange $m9_nets [expr {$m9_set - $shift % $m9_set}] end] \
  [lrange $m9_nets 0 [expr {$m9_set - $shift % $m9_set - 1}]]]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing [expr {$m9_step - 2.0}] \
  -pitch [expr {$m9_set * $m9_step}] -offset [expr {$first_column - $shift * $m9_step - $core_x}] \
  -nets $m9_nets

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M7 M8}

# The via stacks from the M2 rails to M7 take the same 0.078 um cut pitch as
# the slice connections below; at their own 34 nm the V6 cuts broke the
# deck's 45 nm spacing (V6.S.1-2-3) 74,848 times.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078

# Vias between M8 and M9 stand 0.114 um apart, or the GDS wires break the
# spacing rule.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slice straps
# Sign-off draws each slice's current at the centre of its pin stripes, so a
# VDD_SW and a VSS strap stand on either side of the slice's centre line,
# 0.096 um apart, and the same pair repeats every 1.28 um across the slice.
set slice_width [expr {[[$slice0 getMaster] getWidth] / $unit}]
set m7_width 0.544
set m7_gap 0.096
set m7_pitch 1.28
set m7_offset [expr {fmod($slice_width / 2 - ($m7_width + $m7_gap) / 2, $m7_pitch)}]
define_pdn_grid -name slices -voltage_domains CORE -macro -cells morlaix_slice \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid slices -layer M7 -width $m7_width -spacing $m7_gap -pitch $m7_pitch \
  -offset $m7_offset -nets {VDD_SW VSS}
add_pdn_connect -grid slices -layers {M7 M8}

# The M7 straps land on each slice's M6 pins. These vias stand 0.078 um
# apart, or V6 breaks its spacing rule.
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VDD_SW
check_power_grid -net VSS

# Check that every bump lands on its straps
# Each strap of a bump must run on M9 under the feed points of its pad, which
# lie up to 6 um from the pad's centre.
foreach net {VDD VDD_SW VSS} {
  set boxes($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend boxes($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set count($net) 0
}
set feed_half 6.0
foreach bump $bumps {
  lassign $bump name net y straps
  foreach x $straps {
    set x_dbu [expr {round($x * $unit)}]
    set low [expr {round(($y - $feed_half) * $unit)}]
    set high [expr {round(($y + $feed_half) * $unit)}]
    set landed 0
    foreach box $boxes($net) {
      lassign $box x1 y1 x2 y2
      if {$x1 < $x_dbu && $x_dbu < $x2 && $y1 <= $low && $high <= $y2} {
        set landed 1
        break
      }
    }
    if {!$landed} {
      error "$name: no M9 strap of $net at x = $x um under its feed points"
    }
    incr count($net)
  }
}
foreach net {VDD VDD_SW VSS} {
  puts "$net: $count($net) bump straps on M9"
}

save_stage 2_2_power_grid
