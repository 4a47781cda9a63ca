# Synthesis of one level

set top      $::env(DESIGN)
set out      $::env(SYNTH_OUT)
set sdc      $::env(SYNTH_SDC)
set threads  $::env(THREADS)

# Read libraries
# The first library sets the time unit, so the SRAM's (in ns) comes last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_thread_count $threads

# Bar cells
# DFFHQx4 and DFFLQx4 have no scan twin, the asynchronous flops and latches
# have none either, and scan flops are swapped in after the floorplan.
set_dont_use $::env(SYNTH_DONT_USE)

# Read the design
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  set blackboxes $::env(SYNTH_BLACKBOX)
}
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_RTL)

# Keep every register of the RTL
# Registers that are constant or equal from reset on stay, so that the sign-off
# register check and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name cells by module
# Logic is still optimized across module borders, but every cell takes the
# path of the module it came from, so that layout can place modules by name.
set by_module [expr {[info exists ::env(SYNTH_NAME_BY_MODULE)] && $::env(SYNTH_NAME_BY_MODULE)}]
if {$by_module} {
  set_keep_hierarchy -all -across
}

# Read constraints
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $sdc

# Synthesize
file mkdir $out/stages
synthesize -stages $out/stages
report_results

# Write netlist and reports
if {$by_module} {
  write_netlist -flat -paths $out/1_synth.v
} else {
  write_netlist $out/1_synth.v
}
report_cell_usage -flat > $out/1_synth.cells.txt
report_design_area > $out/1_synth.area.txt
report_checks -path_count 10 > $out/1_synth.paths.txt
write_register_record $out/1_synth.registers.tsv
