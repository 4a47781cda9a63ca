# Slice views for the top

source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)
set stage $::env(STAGE)
load_stage $stage

# Time the corner alone
# Each corner's view is written in a session of its own, because with several
# corners loaded every view would get the slow clock to output. The SDC is
# read without driving cells, since these would count into every arc.
estimate_parasitics -placement
file mkdir $build/views
write_timing_model -library_name morlaix_slice_$corner $build/views/morlaix_slice_$corner.lib

# Abstract
# The top routes M7 over the slice, so every layer that the slice uses is
# closed in the abstract, but for the pins.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/morlaix_slice.lef
}
