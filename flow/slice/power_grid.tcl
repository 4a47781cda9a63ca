# Slice power grid

source $::env(FLOW_DIR)/common.tcl
load_stage 2_1_floorplan

# Connect supplies
# The slice has its own VDD and VSS. The top joins VDD to VDD_SW.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 rails follow the rows, doubled on M2 as the kit's cells expect. M5 and
# M6 straps run over the core and the SRAMs, and the block pins are the M6
# straps, where the top's M7 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The rows beside the SRAM column end short of it, so the M5 straps are
# shifted to put one pair of them just inside those rows' east end. With the
# pair beyond the rows' end, the last 5 um of each row hung from a via 5 um
# away, and a clock buffer placed there took the slice's largest drop.
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core_x [expr {[[$block getCoreArea] xMin] / $unit}]
set sram_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend sram_x [expr {[[$inst getBBox] xMin] / $unit}]
  }
}
set row_end 0.0
foreach row [$block getRows] {
  set x [expr {[[$row getBBox] xMax] / $unit}]
  if {$x < [tcl::mathfunc::min {*}$sram_x]} {
    set row_end [expr {max($row_end, $x)}]
  }
}
set strap_offset [expr {fmod($row_end - 0.6 - $core_x, 5.4)}]
puts [format "M5 straps every 5.4 um from %.3f um, rows beside the SRAMs end at %.3f um" \
  [expr {$core_x + $strap_offset}] $row_end]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The SRAMs' VDD and VSS are full-width M4 stripes. Each SRAM draws about
# 3 mW at peak, and the core's M5 straps, 5.4 um apart, left it the
# slice's largest drop (0.82% against the 0.8% limit), so M5 straps every
# 1.08 um cross the SRAMs and reach the M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0} -halo {0.2 0.2 0.2 0.2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_power_grid
