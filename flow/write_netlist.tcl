# Netlist of a stage

source $::env(FLOW_DIR)/common.tcl
set stage $::env(STAGE)
load_stage $stage

# Write without taps
# Taps have no logic, so the equivalence check would only have to skip them.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/$stage.v
