# Parasitics of a final layout

source $::env(FLOW_DIR)/common.tcl
set stage $::env(STAGE)
set spef $::env(SPEF_FILE)

# Check the extraction rules
# The platform's rules hold one process model, so one SPEF serves every
# timing corner. Rules with more models would need a SPEF for each.
set rules $platform/rcx_patterns.rules
set file [open $rules]
set models [regexp -all -line {^DensityModel\s} [read $file]]
close $file
if {$models != 1} {
  error "$rules holds $models process models, and this script writes one SPEF"
}

# Extract the routed level
read_db $build/$stage.odb
define_process_corner -ext_model_index 0 rules_model_0
extract_parasitics -ext_model_file $rules
file mkdir [file dirname $spef]
write_spef $spef
puts "wrote $spef"
