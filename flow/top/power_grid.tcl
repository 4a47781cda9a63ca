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

# Read the bump columns
# Every bump column carries one M9 strap of each supply, in the order VDD,
# VDD_SW, VSS, so that each bump lands on a strap of its own net. The bump
# map gives the columns and each bump's strap.
set bump_file [open power/bumps.csv]
gets $bump_file
gets $bump_file
set strap_x {}
set columns {}
while {[gets $bump_file line] >= 0} {
  lassign [split $line ,] name net x y strap
  dict set strap_x $net $strap 1
  lappend columns $x
}
close $bump_file
set columns [lsort -real -unique $columns]
set bump_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]

# Size the straps
# The slices draw about 49 mW each on VDD_SW at the peak workload, through
# two bumps a slice. M8 and M9 take at most 2 um a strap and 1 um between
# wide straps, so the upper layers carry several sets of three: four on M9
# in every bump pitch, the first under the bumps, and two on M8 in every
# 25 um. M7 straps stand every 5.4 um, as the slices' own M6 pins do.
# Single 1.6 um straps on M8 and M9 and M7 every 10.8 um gave three times
# the drop in the flow's own analysis (top-supply-drop).
set strap_width 2.0
set strap_spacing 1.0
set set_span [expr {$strap_width + $strap_spacing}]
set m9_offset [expr {[lindex $columns 0] - $set_span - $core_x}]

# Put an M8 VDD_SW strap over the slices' centre row
# Sign-off's drop analysis draws each slice's current at the slice's centre,
# so the M8 sets are shifted until a VDD_SW strap runs right over it.
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core_y [expr {[[$block getCoreArea] yMin] / $unit}]
set slice_box [[$block findInst u_slice0] getBBox]
set centre_y [expr {([$slice_box yMin] + [$slice_box yMax]) / 2.0 / $unit}]
set m8_pitch 25.0
set m8_offset [expr {fmod($centre_y - $core_y - $set_span, $m8_pitch / 2)}]

# Core grid
# M1 rails follow the rows, doubled on M2, and meet the M7 straps through a
# via stack. M7, M8 and M9 straps carry all three supplies across the whole
# die: over the band VDD and VSS reach the rails, over the slices VDD_SW and
# VSS reach the slices' M6 pins, and each net runs on without a break to the
# bumps, so the grid of every slice joins those of the others.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 2.0 -nets {VDD VDD_SW VSS}
foreach shift {0.0 12.5} {
  add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $m8_pitch \
    -offset [expr {$m8_offset + $shift}] -nets {VDD VDD_SW VSS}
}
foreach shift {0.0 12.5 25.0 37.5} {
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $bump_pitch \
    -offset [expr {$m9_offset + $shift}] -nets {VDD VDD_SW VSS}
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M7 M8}

# The via stacks from the M2 rails to M7 take the same 0.078 um cut pitch as
# the slice connections below; at their own 34 nm the V6 cuts broke the
# deck's 45 nm spacing (V6.S.1-2-3) 74,848 times.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078

# Vias between M8 and M9 stand 0.114 um apart, or the GDS wires break the
# spacing rule.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slice connections
# The M7 straps land on each slice's M6 pins. These vias stand 0.078 um
# apart, or V6 breaks its spacing rule.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells morlaix_slice \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VDD_SW
check_power_grid -net VSS

# Check that every bump lands on its strap
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
foreach net {VDD VDD_SW VSS} {
  set found {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict set found [format %.3f [expr {([$box xMin] + [$box xMax]) / 2 / $unit}]] 1
    }
  }
  foreach x [dict keys [dict get $strap_x $net]] {
    if {![dict exists $found [format %.3f $x]]} {
      error "no M9 strap of $net at x = $x um under its bumps (straps at [lrange [lsort -real [dict keys $found]] 0 3] ...)"
    }
  }
  puts "$net: [dict size [dict get $strap_x $net]] bump straps on M9"
}

save_stage 2_2_power_grid
