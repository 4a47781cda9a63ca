# Timing ECO on the routed layout

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
load_corner_stage 5_2_detail_route
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max
report_worst_slack -min

# Repair on extracted wires
# The last misses are port paths of the slice, whose 150 ps window leaves
# setup and hold a few ps apart. Setup is mended by sizing and hold by small
# delay cells or a change of flavour, each only where the other check has
# room. No margin is kept, because the wires are the routed ones. Each round
# routes the changed nets and extracts again.
foreach round {1 2 3} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -sequence {size vt_swap}
  mend_setup_misses
  repair_timing -hold -hold_margin 0
  pad_hold_misses BUFx2_ASAP7_75t_SL 12
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/reports/5_3_eco.drc.rpt -verbose 1
  check_wiring
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  puts "round $round:"
  report_worst_slack -max
  report_worst_slack -min
}

report_corner_timing 5_3_eco
save_stage 5_3_eco
