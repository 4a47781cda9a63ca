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
proc route_changes {repairs} {
  global build platform
  global_route -start_incremental
  uplevel 1 $repairs
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/reports/5_3_eco.drc.rpt -verbose 1
  check_wiring
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

# Hold the SLVT share under the specification's 28%
limit_slvt_share 0.26 40

# Sharpen the clock leaves
# 75 ps at SS reads about 54 ps at TT, against sign-off's 60 ps.
# A level with no slow leaf is left as routed.
set clock_slew 75
if {[llength [slow_clock_drivers $clock_slew]] > 0} {
  route_changes {
    sharpen_clock_leaves $clock_slew
  }
}

foreach round {1 2 3} {
  route_changes {
    repair_timing -setup -setup_margin 0 -sequence {size vt_swap}
    mend_setup_misses
    repair_timing -hold -hold_margin 0
    pad_hold_misses BUFx2_ASAP7_75t_SL 12
  }
  puts "round $round:"
  report_worst_slack -max
  report_worst_slack -min
}

# Keep hold margin at the inputs of hardened blocks
if {[info exists ::env(BLOCK_HOLD_MARGIN)]} {
  route_changes {
    pad_block_inputs $::env(BLOCK_MASTERS) BUFx2_ASAP7_75t_R $::env(BLOCK_HOLD_MARGIN) 30
  }
  puts "after padding the block inputs:"
  report_worst_slack -max
  report_worst_slack -min
}

# Repair the nets of constant ports
# Every mode of the top holds scan_en and scan_mode constant, and the timer
# gives a constant net no slew, so no repair above sees the nets that they
# drive. A weak inverter of scan_mode drove five gates 120 um apart at
# 493 ps against 320 ps (run top-signoff-4). The ports named in
# ECO_FREE_PORTS are freed for one more round of slew and capacitance repair
# on the extracted wires, and the constraints are read again.
if {[info exists ::env(ECO_FREE_PORTS)]} {
  unset_case_analysis [get_ports $::env(ECO_FREE_PORTS)]
  report_check_types -max_slew -max_capacitance -violators
  route_changes {
    repair_design
  }
  puts "after repair with $::env(ECO_FREE_PORTS) free:"
  report_check_types -max_slew -max_capacitance -violators
  read_tree_constraints
}

report_corner_timing 5_3_eco
save_stage 5_3_eco
