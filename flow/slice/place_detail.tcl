# Slice detailed placement

source $::env(FLOW_DIR)/common.tcl
load_stage 3_3_place_global

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

report_placed_timing 3_4_place_detail
save_stage 3_4_place_detail
