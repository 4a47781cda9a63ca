# Global route

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
load_corner_stage 4_2_repair

# Route on gcells
# No overflow is accepted: a route that does not converge stops the stage
# here rather than in detailed routing.
file mkdir $build/reports
global_route -congestion_report_file $build/reports/5_1_global_route.congestion.rpt -verbose

# Repair on the routes
# Routed wires read slower than the placement's estimate, so setup and hold
# are repaired again, and the changed nets routed anew.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
pad_hold_misses BUFx2_ASAP7_75t_R 25
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_corner_timing 5_1_global_route
save_stage 5_1_global_route
