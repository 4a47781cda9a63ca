# Filler cells

source $::env(FLOW_DIR)/common.tcl
load_stage 5_3_eco

# Fill every gap in the rows
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires.
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Check the supply pins
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "$open_pins supply pins are on no net"
}

save_stage 6_fill
