# Detailed route

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
load_corner_stage 5_1_global_route

# Route on tracks
file mkdir $build/reports
detailed_route -output_drc $build/reports/5_2_detail_route.drc.rpt -verbose 1
check_wiring

# Time on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_timing 5_2_detail_route
save_stage 5_2_detail_route
