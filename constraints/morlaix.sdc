# Top-level constraints

source /opt/signoff/sdc.tcl

# Mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift off}} {
  error "morlaix has the modes func, shift and off, not $mode"
}

# Speed grade
# One layout is signed off at two clk_mp periods. The layout flow closes at
# 1ghz, and each sign-off configuration names its grade.
set grade 1ghz
if {[info exists ::env(SPEED_GRADE)]} {
  set grade $::env(SPEED_GRADE)
}
if {[info exists ::SPEED_GRADE]} {
  set grade $::SPEED_GRADE
}
set grade_periods {900mhz 1111 1ghz 1000}
if {![dict exists $grade_periods $grade]} {
  error "the speed grades are [dict keys $grade_periods], not $grade"
}
set mp_functional_period [dict get $grade_periods $grade]

# Clocks
# Scan shift runs both clocks at 100 MHz.
if {$mode eq "shift"} {
  set mp_period 10000
} else {
  set mp_period $mp_functional_period
}
set reg_period 10000
create_clock -name clk_mp -period $mp_period [get_ports clk_mp]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan controls
# Functional operation and power-off hold scan_en and scan_mode at 0, so that
# capture paths are timed at speed. Shift holds both at 1.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
} else {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# Slices powered off
# Each slice's clamp register holds its clamp_n bit at 0, so every clamp
# drives 0 and no path leaves an unpowered slice. The flops have only an
# inverted output, so QN is 1.
if {$mode eq "off"} {
  set clamp_registers [get_cells {u_power_sequencer.clamp_n*}]
  if {[llength $clamp_registers] != 8} {
    error "expected 8 clamp registers, found [llength $clamp_registers]"
  }
  set_case_analysis 1 [get_pins -of_objects $clamp_registers -filter "name == QN"]
}

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Crossings between clk_mp and clk_reg
# Every crossing enters a two-flop synchronizer or is held data qualified by a
# synchronized handshake. Each is bounded to one functional clk_mp period (in
# shift too) so that the held data settle before the handshake is seen, and
# has no hold check.
set_max_delay $mp_functional_period -ignore_clock_latency -from [get_clocks clk_mp] -to [get_clocks clk_reg]
set_max_delay $mp_functional_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_mp]
set_false_path -hold -from [get_clocks clk_mp] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_mp]

# Asynchronous resets
# Each reset is asserted asynchronously at its synchronizer and, in scan test,
# reaches the registers straight from the pin. Both are bounded to one clk_mp
# period at the registers and have no hold check. The bound names the
# registers as its end, because an output port would subtract its external
# delay from it: rst_reg_n also drops reg_ack, reg_rdata and pwr_off_ack at
# once, through the synchronizer's asynchronous set and the output gates,
# and that path has no clock at either end.
set_max_delay $mp_functional_period -ignore_clock_latency -from [get_ports {rst_mp_n rst_reg_n}] -to [all_registers]
set_false_path -hold -from [get_ports {rst_mp_n rst_reg_n}]

# Reset assertion at the outputs
# The clk_mp synchronizer's output also gates l2_ready and ch_valid, so
# rst_mp_n drops both through logic, with no clock at either end. That path
# is bounded to one clk_mp period, less each port's external delay, which the
# timer takes off any bound that ends at a port. Its hold check is removed by
# the false path above.
set_max_delay $mp_functional_period -ignore_clock_latency -from [get_ports rst_mp_n] \
  -to [get_ports {l2_ready[*] ch_valid[*]}]

# rst_reg_n drops reg_ack, reg_rdata and pwr_off_ack in the same way, but
# those ports carry 4 ns of external delay against clk_reg, so a bound at the
# port would leave a negative budget. The path is bounded up to the
# synchronizer above, and the two gates behind it are left to the register
# port's own clk_reg budget.

# Port budgets
set mp_outside [at_mean_arrival clk_mp]
set reg_outside [at_mean_arrival clk_reg]

# L2 ports, north edge
set_input_delay {*}$mp_outside -max 500 [get_ports {l2_valid[*] l2_desc[*]}]
set_input_delay {*}$mp_outside -min 0 [get_ports {l2_valid[*] l2_desc[*]}]
set_output_delay {*}$mp_outside -max 500 [get_ports {l2_ready[*]}]
set_output_delay {*}$mp_outside -min 0 [get_ports {l2_ready[*]}]

# Channel ports, south edge
set_input_delay {*}$mp_outside -max 390 [get_ports {ch_credit[*]}]
set_input_delay {*}$mp_outside -min 0 [get_ports {ch_credit[*]}]
set_output_delay {*}$mp_outside -max 390 [get_ports {ch_valid[*] ch_desc[*]}]
set_output_delay {*}$mp_outside -min 0 [get_ports {ch_valid[*] ch_desc[*]}]

# Register port and power controls, west edge
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] pwr_off_req pwr_sw_good}]
set register_outputs [get_ports {reg_ack reg_rdata[*] pwr_off_ack}]
set_input_delay {*}$reg_outside -max 4000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 4000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# Scan ports, west edge
# Chains 0 to 33 shift on clk_mp (32 of them through the slices) and chain 34
# on clk_reg. In shift the tester takes 40% of the period on each side of a
# chain port. At speed the chains are not used, because scan_en is 0, so the
# ports get 10% of the period outside, and the chains' long wires from the
# slices to the west edge get the rest.
if {$mode eq "shift"} {
  set scan_share 0.4
} else {
  set scan_share 0.1
}
set mp_scan_in {}
set mp_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend mp_scan_in [get_ports "scan_in\[$chain\]"]
  lappend mp_scan_out [get_ports "scan_out\[$chain\]"]
}
set mp_scan_delay [expr {$scan_share * $mp_period}]
set reg_scan_delay [expr {$scan_share * $reg_period}]
set_input_delay {*}$mp_outside -max $mp_scan_delay $mp_scan_in
set_input_delay {*}$mp_outside -min 0 $mp_scan_in
set_output_delay {*}$mp_outside -max $mp_scan_delay $mp_scan_out
set_output_delay {*}$mp_outside -min 0 $mp_scan_out
set_input_delay {*}$reg_outside -max $reg_scan_delay [get_ports {scan_in[34]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$reg_outside -max $reg_scan_delay [get_ports {scan_out[34]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[34]}]
