# Top first global placement

source $::env(FLOW_DIR)/common.tcl
load_stage 2_3_scan_swap

# Guide the band
source $::env(FLOW_DIR)/top/regions.tcl

# Place for wire length only
# This placement only gives the scan stitching its flop locations.
global_placement -density 0.6 -pad_left 1 -pad_right 1

save_stage 3_1_place_initial
