# Timing repair behind the clock tree

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
load_corner_stage 4_1_cts
estimate_parasitics -placement

# Speed up the port registers
if {[info exists ::env(PORT_REGISTER_VT)]} {
  speed_up_port_registers $::env(PORT_REGISTER_VT) {clk_mp rst_n scan_en scan_mode}
}

# Repair slew and load
repair_design

# Repair setup, then hold
# Setup keeps a little in hand for the routes. Hold keeps 15 ps beyond the
# checks: the SRAM inputs' own 50 ps hold is in their Liberty, and a block's
# hold reads a few ps worse inside the top than alone.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20

# Pad what hold repair left
pad_hold_misses BUFx2_ASAP7_75t_R 25
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_pin_swap

# Legalize
detailed_placement
check_placement -verbose

report_corner_timing 4_2_repair
save_stage 4_2_repair
