# Final database, netlist and timing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
load_corner_stage 6_fill

# Write the hand-off files
# The DEF and database are written before extraction. The netlist leaves out
# taps and fillers, which have no logic.
save_stage 6_final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} \
  $build/6_final.v

# Time on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_timing 6_final
