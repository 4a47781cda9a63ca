# Layout setup shared by both levels

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

set site asap7sc7p5t
set sram_master fakeregfile_128x64
set tap_master TAPCELL_ASAP7_75t_R

# Physical views
proc read_physical {} {
  global platform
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
}

# Timing views of the run's corner
proc read_timing {} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

# Read the level's own constraints
# Layout times the functional mode at SS, as the placed-timing target asks.
proc read_constraints {} {
  global platform
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
}

# Routing layers
# Signals stay on M2 up to the level's top layer (M6 in the slice, M7 at the
# top), and clocks start at M4.
proc set_layers {} {
  set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
}

# Open the database of an earlier stage
proc load_stage {stage} {
  global build
  read_db $build/$stage.odb
  read_timing
  read_constraints
  set_layers
}

# Save a stage as database and DEF
proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  puts "saved $build/$stage.odb and $build/$stage.def"
}

# Time the placed design
proc report_placed_timing {stage} {
  global build
  estimate_parasitics -placement
  set report $build/reports/$stage.timing.txt
  file mkdir [file dirname $report]
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report
  report_checks -path_delay min -group_path_count 5 >> $report
  report_worst_slack -max >> $report
  report_tns >> $report
  report_worst_slack -min >> $report
  report_design_area
  report_design_area >> $report
  puts "timing of $stage in $report"
}
