# Constraints of one mode of a final layout

source $::env(FLOW_DIR)/common.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set sdc $::env(SDC_OUT)

# Time the routed level at the slow corner
read_db $build/$stage.odb
read_timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Read the mode behind the tree
# The port budgets count from the registers' mean clock arrival, which the
# SDC takes from the routed tree when it is read. The written file names the
# register that stands at that mean.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write the resolved constraints
file mkdir [file dirname $sdc]
write_sdc $sdc
puts "wrote $sdc for the mode $mode"
