# Slice views for the top

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set corner $::env(CORNER)
set stage $::env(STAGE)

# Time the corner alone
# Each corner's view is written in a session of its own, because with several
# corners loaded every view would get the slow clock to output. The SDC is
# read without driving cells (SDC_FOR_VIEWS), since these would count into
# every arc. The routed slice is extracted, so the view carries the clock
# latency that the top's tree is balanced against.
read_db $build/$stage.odb
read_timing
read_tree_constraints
set_layers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_clock_skew
file mkdir $build/views
write_timing_model -library_name morlaix_slice_$corner $build/views/morlaix_slice_$corner.lib

# Abstract
# The top routes M7 over the slice, so every layer that the slice uses is
# closed in the abstract, but for the pins.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/morlaix_slice.lef
}
