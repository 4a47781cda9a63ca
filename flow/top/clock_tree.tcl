# Top clock tree

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
load_stage 3_4_place_detail

# Buffer the ports
# Every port that switches meets a buffer of its own.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_L

# Buffer the inputs that buffer_ports passed over
# It takes a buffer that placement repair left on a port for the port's own,
# as on rst_reg_n, and later repair removed that one again. So every input
# but the clocks ends on exactly one buffer here, which is kept with
# set_dont_touch.
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk_mp clk_reg}} continue
  set net [[ord::get_db_block] findNet $name]
  set loads [$net getITerms]
  set load_master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] != 1 || ![string match BUF* [$load_master getName]]} {
    insert_buffer -net [get_nets $name] -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name input_$name -net_name input_net_$name
    puts "buffered input $name"
  }
  set port_buffer [[lindex [[[ord::get_db_block] findNet $name] getITerms] 0] getInst]
  set_dont_touch [get_cells [$port_buffer getName]]
}

# Buffer the outputs that buffer_ports passed over
# It leaves out ports driven by a cell under dont_touch, such as the clamps of
# the slices' scan outputs, and repair then leaves their long nets alone. So
# every output ends on exactly one buffer of its own here too. The clamp is
# released for the insertion only, which leaves the clamp itself as it was.
foreach port [all_outputs] {
  set name [get_full_name $port]
  set net [[ord::get_db_block] findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    set kept [expr {$driver ne "" && [$driver isDoNotTouch]}]
    if {$kept} {
      $driver setDoNotTouch 0
    }
    set safe [regsub -all {[][]} $name _]
    insert_buffer -net [get_nets $name] -buffer_cell BUFx4f_ASAP7_75t_L \
      -buffer_name output_$safe -net_name output_net_$safe
    if {$kept} {
      $driver setDoNotTouch 1
    }
    puts "buffered output $name"
  }
}
detailed_placement

# Build the trees
# clk_mp reaches the top's registers and the eight slices' clock pins. Each
# slice pin counts with the insertion delay that the slice's timing view
# gives (its clock tree path), so the top's registers are balanced against
# the slices' own registers. clk_reg gets a tree of its own.
set_clock_wires
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -max_skew 25 -max_slew 50
detailed_placement

# Delay the early branches
# The builder leaves the matcher's and crossbar's branches up to 80 ps ahead
# of the registers that it balanced against the slices' inner latency. Two
# rounds of delay buffers at the roots of those branches close most of it.
set ::clock_tree_built 1
read_tree_constraints
foreach round {1 2} {
  estimate_parasitics -placement
  delay_early_branches clk_mp 15 BUFx4f_ASAP7_75t_L 25
  detailed_placement
}
check_placement -verbose

# Repair the nets of the scan controls
# Every mode holds scan_en and scan_mode constant, and the timer gives a
# constant net no slew, so no later repair sees the nets that they drive. A
# weak inverter of scan_mode drove five gates 120 um apart at 493 ps against
# 320 ps (run top-signoff-4). Those nets are repaired here with the
# constants off, and the constraints are read again below.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Time behind the tree
read_tree_constraints
estimate_parasitics -placement
report_clock_with_blocks
report_placed_timing 4_1_cts
save_stage 4_1_cts
