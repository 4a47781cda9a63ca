# Top global placement

source $::env(FLOW_DIR)/common.tcl
load_stage 3_2_scan_stitch

# Place for timing
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# Repair slew, capacitance and fanout
# This also builds the buffer trees of scan_en and of the clamp enable, which
# reaches every clamp.
estimate_parasitics -placement
repair_design

# Repair setup
# Clocks are still ideal, so only setup is repaired here; hold waits for the
# clock tree.
repair_timing -setup -skip_pin_swap

report_placed_timing 3_3_place_global
save_stage 3_3_place_global
