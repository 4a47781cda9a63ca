# Request slice constraints

source /opt/signoff/sdc.tcl

# Mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
  error "morlaix_slice has the modes func and shift, not $mode"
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

# Clock clk_mp
if {$mode eq "shift"} {
  set period 10000
} else {
  set period $mp_functional_period
}
create_clock -name clk_mp -period $period [get_ports clk_mp]
set_clock_uncertainty -setup 30 [get_clocks clk_mp]
set_clock_uncertainty -hold 8 [get_clocks clk_mp]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Scan controls
# Functional operation holds scan_en and scan_mode at 0, so capture paths are
# timed at speed. Shift holds both at 1 and times the chains at 10 ns.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
} else {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# Port drive and load
# Timing views are written without driving cells, because the top's own cells
# drive the slice pins.
set for_views [expr {[info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS)}]
if {!$for_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Every data pin goes straight to or comes straight from a register, and the
# top owns the wire between the slice and its own registers. Each share is
# counted from the mean clock arrival and is the same in ps at both grades,
# because one layout serves both. An input keeps 200 ps inside (buffer, hold
# delay, reset gate and setup, with room for the hold window at FF), and an
# output 150 ps (clock to output and buffer). The outside delay is the period
# less 30 ps of uncertainty and the inside share.
set input_inside 200
set output_inside 150
set outside [at_mean_arrival clk_mp]

set data_inputs [get_ports {l2_valid l2_desc[*] bat_grant bat_grant_id[*] bat_refuse
  cfg_age_stream[*] cfg_age_random[*] cfg_batch_max[*] cfg_drain bist_start scan_in[*]}]
set_input_delay {*}$outside -max [expr {$period - 30 - $input_inside}] $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# The synchronous reset reaches every register through a buffer tree and the
# reset logic, so it gets 670 ps inside the slice. The top launches it from
# one register and buffers it to eight slices in the rest of the cycle.
set reset_inside 670
set_input_delay {*}$outside -max [expr {$period - 30 - $reset_inside}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

set data_outputs [get_ports {l2_ready bat_req bat_id[*] bat_key[*] bat_len[*]
  dsc_valid dsc_data[*] bist_done bist_fail sts_idle scan_out[*]}]
set_output_delay {*}$outside -max [expr {$period - 30 - $output_inside}] $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
