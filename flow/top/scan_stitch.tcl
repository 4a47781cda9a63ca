# Top scan stitching

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
load_stage 3_1_place_initial

# Sort the scan flops by clock
set by_clock [dict create clk_mp {} clk_reg {}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [scan_clock_port $inst]
  if {![dict exists $by_clock $port]} {
    error "[$inst getName] is clocked from '$port', not clk_mp or clk_reg"
  }
  dict lappend by_clock $port $inst
}
dict for {port flops} $by_clock {
  puts "$port: [llength $flops] scan flops"
}

# Stitch the top's own chains
# Chains 32 and 33 take the clk_mp flops, chain 34 the clk_reg flops, so no
# chain mixes the clocks. A synchronizer's first stage never ends a chain.
file mkdir $build/reports
scan_stitch [dict get $by_clock clk_mp] {scan_in[32] scan_in[33]} {scan_out[32] scan_out[33]} \
  {*stage1*} $build/reports/scan_chains_clk_mp.txt
scan_stitch [dict get $by_clock clk_reg] {scan_in[34]} {scan_out[34]} \
  {*stage1*} $build/reports/scan_chains_clk_reg.txt

save_stage 3_2_scan_stitch
