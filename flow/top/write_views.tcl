# Top views for the chip

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set corner $::env(CORNER)
set stage $::env(STAGE)
set views $::env(VIEWS_DIR)

# Drop the driving cells from the SDC
# The timing model would count the port's driving cell into every arc, and
# the chip's own cells drive these pins. The top's SDC has no switch for
# that, so a copy without its set_driving_cell lines is read in its place.
set source [open $::env(SDC_FILE)]
set lines {}
set dropped 0
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  if {[string match *set_driving_cell* $line] && ![regexp {^\s*#} $line]} {
    error "$::env(SDC_FILE): set_driving_cell inside another command, which this copy can't take out"
  }
  lappend lines $line
}
close $source
if {$dropped == 0} {
  error "$::env(SDC_FILE) has no set_driving_cell line to drop"
}
set copy [file tempfile view_sdc ${design}_views.sdc]
puts $copy [join $lines \n]
close $copy
set ::env(SDC_FILE) $view_sdc
puts "dropped $dropped set_driving_cell lines in $view_sdc"

# Time the corner alone
# Each corner is written in a session of its own, because with several
# corners loaded every view would get the slow clock to output.
read_db $build/$stage.odb
read_timing
read_tree_constraints
set_layers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_clock_skew
file mkdir $views
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
file delete $view_sdc

# Write the abstract
# Chip routing must not cross the block, whose M8 and M9 carry its grid, so
# every layer in use is closed but for the pins and the keep-out below M8.
if {$corner eq "SS"} {
  source $::env(FLOW_DIR)/top/write_abstract.tcl
}
