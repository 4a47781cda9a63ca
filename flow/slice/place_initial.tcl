# Slice first global placement

source $::env(FLOW_DIR)/common.tcl
load_stage 2_3_scan_swap

# Place for wire length only
# This placement only gives the scan stitching its flop locations.
global_placement -density 0.62 -pad_left 1 -pad_right 1

# Place pins against the placed cells
source $::env(FLOW_DIR)/slice/pins.tcl

save_stage 3_1_place_initial
