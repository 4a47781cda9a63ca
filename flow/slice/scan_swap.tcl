# Slice scan swap

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
load_stage 2_2_power_grid

# Swap flops for scan flops
set swapped [scan_swap scan_en]
puts "swapped $swapped flops for scan flops"

# Join the new cells to the grid
global_connect

report_design_area
save_stage 2_3_scan_swap
