# Top supply drop from the bumps

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
load_corner_stage 6_final

# Give M8 and M9 their resistance
# The platform leaves both layers without one, which stops the analysis;
# these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Feed each net at its bumps
# Every bump of power/bumps.csv becomes a 16 um source on its own strap.
file mkdir $build/reports
set nets {VDD VDD_SW VSS}
foreach net $nets {
  set sources($net) [open $build/reports/supply_drop.$net.vsrc w]
}
set bump_file [open power/bumps.csv]
gets $bump_file
gets $bump_file
while {[gets $bump_file line] >= 0} {
  lassign [split $line ,] name net x y strap
  puts $sources($net) "$strap, $y, 16, [expr {$net eq "VSS" ? 0.0 : 0.63}]"
}
close $bump_file
foreach net $nets {
  close $sources($net)
}

# Charge each slice with its own run's power
# The slices' timing views carry no power, so each slice draws what its own
# sign-off run found (build/signoff/morlaix_slice/report.json).
set report [open build/signoff/morlaix_slice/report.json]
set text [read $report]
close $report
if {![regexp {"power_mw": *([0-9.eE+-]+)} $text -> slice_power]} {
  error "no power_mw in the slice's sign-off report"
}
foreach inst [get_cells -filter "ref_name == morlaix_slice"] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$slice_power / 1000.0}] -corner slow
}
puts "each slice draws $slice_power mW"

# Analyse each net
foreach net $nets {
  analyze_power_grid -net $net -corner slow -vsrc $build/reports/supply_drop.$net.vsrc \
    -voltage_file $build/reports/supply_drop.$net.csv
}
