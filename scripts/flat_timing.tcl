# Flat timing of the top with its slices

# Read the settings
foreach name {SPEED_GRADE FLAT_CORNER FLAT_MODE FLAT_LIBS FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF FLAT_REPORT} {
  if {![info exists ::env($name)]} {
    puts "flat timing: FAIL ($name not set)"
    exit 1
  }
}
set grade $::env(SPEED_GRADE)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set ::env(SIGNOFF_MODE) $mode
puts "flat timing: $grade $corner $mode"

# Read the cells and both netlists
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier morlaix

# Read the constraints as after the clock tree
# The port budgets then count from the mean clock arrival, as at sign-off.
# The constraints take the grade's period from SPEED_GRADE.
set ::clock_tree_built 1
read_sdc constraints/morlaix.sdc

# Read the parasitics of each level
# Without them the run is reported, and the caller fails it.
set parasitics 0
if {$::env(FLAT_TOP_SPEF) ne "" && $::env(FLAT_SLICE_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  for {set slice 0} {$slice < 8} {incr slice} {
    read_spef -path u_slice$slice $::env(FLAT_SLICE_SPEF)
  }
  set_propagated_clock [all_clocks]
  set parasitics 1
}

# Report the worst paths
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(FLAT_REPORT)
set period [[sta::find_clock clk_mp] period]

# Judge the slacks as the timer gives them
# A rounded print hides the sign of a miss under half its last digit, so
# the verdict comes from the unrounded values and the print keeps 0.1 ps.
set setup_met [expr {$setup >= 0.0 ? "yes" : "no"}]
set hold_met [expr {$hold >= 0.0 ? "yes" : "no"}]
puts [format "FIGURE flat %s %s grade %s clk_mp_ns %.3f setup_ns %.4f hold_ns %.4f setup_met %s hold_met %s parasitics %s" \
  $corner $mode $grade [expr {$period / 1e-9}] [expr {$setup / 1e-9}] [expr {$hold / 1e-9}] $setup_met $hold_met \
  [expr {$parasitics ? "yes" : "no"}]]
exit 0
