# Slice scan stitching

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
load_stage 3_1_place_initial

# Stitch four chains
# The slice is one clock domain without synchronizers, so any flop may end a
# chain.
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
file mkdir $build/reports
scan_stitch $flops {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} {} $build/reports/scan_chains.txt

save_stage 3_2_scan_stitch
