# Slice clock tree

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
load_stage 3_4_place_detail

# Buffer the ports
# Every port that switches meets a buffer of its own, so that the top sees
# one known load and one known driver on each pin.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_L
detailed_placement

# Build the tree
# One tree of BUFx12-class LVT buffers reaches the registers and the clock
# gates, on M5 estimates. Skew is bounded because the port budgets count
# from the mean arrival and the top balances against it.
set_clock_wires
set detached [detach_sram_clocks]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -max_skew 25 -max_slew 50
attach_sram_clocks $detached BUFx12f_ASAP7_75t_L
detailed_placement
check_placement -verbose

# Time behind the tree
set ::clock_tree_built 1
read_tree_constraints
report_placed_timing 4_1_cts
save_stage 4_1_cts
