# Worst paths of one level, mode and corner

proc fail {message} {
  puts "paths: FAIL ($message)"
  exit 1
}

# Read the settings
foreach name {PATHS_LEVEL PATHS_MODE PATHS_CORNER PATHS_NETLIST PATHS_LIBS PATHS_LEFS PATHS_SIGNOFF PATHS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name not set"
  }
}
set level $::env(PATHS_LEVEL)
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set report $::env(PATHS_REPORT)
set check [dict get {SS setup FF hold} $corner]
set side [dict get {setup max hold min} $check]
set timing $::env(PATHS_SIGNOFF)/timing/$mode/$corner
set sdc $timing/effective.sdc
set spef $::env(PATHS_SIGNOFF)/parasitics/$corner.spef
set signoff_report $timing/$check.rpt
foreach file [concat $::env(PATHS_NETLIST) $::env(PATHS_LIBS) $::env(PATHS_LEFS) $sdc $spef $signoff_report] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
puts "paths: $level $mode, $check at $corner"

# Find the JSON reader
if {[catch {package require json}]} {
  lappend auto_path /usr/share/tcltk
  if {[catch {package require json}]} {
    fail "Tcl package json (tcllib) not found"
  }
}

# Read the cells and the final netlist
# The kit's Liberty has timing groups on output pins, which the timer skips
# with one warning each.
suppress_message STA 1212
foreach lef $::env(PATHS_LEFS) {
  read_lef $lef
}
foreach library $::env(PATHS_LIBS) {
  read_liberty $library
}
read_verilog $::env(PATHS_NETLIST)
link_design $level

# Read what sign-off timed
# The effective SDC is the sign-off's own write_sdc of this mode and corner,
# with the port budgets already resolved to reference pins, the OCV derate and
# the SRAM derate. It is written in ns and fF. The SPEF is the sign-off's
# extraction of this corner.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $sdc
read_spef $spef
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Hold scan_en at the leaves of its buffer tree, clock gates left out
# The timer passes no clock edge through a clock gate whose SE is held at 1,
# so where the constraints hold scan_en at 1 (shift) it would leave every
# gated register untimed. The port's constant is therefore moved onto every
# load of the tree but the gates' SE pins, which select nothing else.
proc hold_scan_enable {net value} {
  set gates 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set next [expr {[string match INV* $master] ? 1 - $value : $value}]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      incr gates [hold_scan_enable [get_nets -of_objects $output] $next]
    } elseif {[regexp {^ICG} $master]} {
      incr gates
    } else {
      set_case_analysis $value $pin
    }
  }
  return $gates
}

set channel [open $sdc]
set scan_enable_held [regexp -line {^set_case_analysis 1 \[get_ports \{scan_en\}\]$} [read $channel]]
close $channel
if {$scan_enable_held} {
  unset_case_analysis [get_ports scan_en]
  set gates [hold_scan_enable [get_nets scan_en] 1]
  puts "paths: scan_en held at 1 on its loads, $gates clock gate SE pins left free"
}

# Read the worst slack in ps from a sign-off report
# Every path in the report must end in exactly one slack line of the form
# "0.0006   slack (MET)", in ns.
proc signoff_worst {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set paths 0
  set slacks {}
  foreach line $lines {
    if {[string match "Startpoint:*" $line]} {
      incr paths
    }
    if {[string first slack $line] < 0} continue
    if {![regexp {^\s*(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)\s*$} $line -> value]} {
      fail "unparsed slack line in $file: [string trim $line]"
    }
    lappend slacks $value
  }
  if {$paths == 0 || [llength $slacks] != $paths} {
    fail "$file holds $paths paths and [llength $slacks] slack lines"
  }
  return [expr {[tcl::mathfunc::min {*}$slacks] * 1000.0}]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Name the RTL unit of a start or end point
# Cells keep their RTL instance as a prefix of their flat name, and a slice
# instance of the top is one macro.
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [lindex [split [get_full_name [$pin instance]] .] 0]
}

# Take the clock latency from a JSON clock path, or "-" for an unclocked end
proc clock_latency {check key} {
  if {![dict exists $check $key] || [llength [dict get $check $key]] == 0} {
    return -
  }
  return [format %.1f [ps [dict get [lindex [dict get $check $key] end] arrival]]]
}

# Collect the reference pins of the input delays, by port and side
set references {}
set channel [open $sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_input_delay .* -(min|max) .*-reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} $line -> edge pin port]} {
    dict set references $port $edge $pin
  }
}
close $channel

# Find the launch latency of an input port at its reference pin
# The JSON report gives no launch clock path for a port.
proc port_latency {port side edge} {
  global references
  if {![dict exists $references $port $side]} {
    return -
  }
  set vertex [lindex [[get_pins [dict get $references $port $side]] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
  return [format %.1f [ps [$path arrival]]]
}

# Find the worst paths
# The JSON report of the same search gives the clock paths, which the path
# points lack. Its times have four digits only, so the data path is taken
# from the points. Each search frees the paths of the one before, so the
# report runs first.
set json_file [file rootname $report].json
report_checks -path_delay $side -group_path_count 3 -sort_by_slack -format json > $json_file
set channel [open $json_file]
set checks [lrange [dict get [json::json2dict [read $channel]] checks] 0 2]
close $channel
set ends [lrange [find_timing_paths -path_delay $side -group_path_count 3 -sort_by_slack] 0 2]
if {[llength $ends] == 0} {
  fail "no constrained $check path"
}
if {[llength $checks] != [llength $ends]} {
  fail "JSON report holds [llength $checks] paths, the search [llength $ends]"
}

# Break each path down
set rows {}
foreach end $ends check_json $checks {
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set finish [get_full_name $end_pin]
  if {[dict get $check_json endpoint] ne $finish || abs([dict get $check_json slack] - [$end slack]) > max(1e-13, 1e-3 * abs([$end slack]))} {
    fail "JSON path to [dict get $check_json endpoint] does not match the search's path to $finish"
  }
  set points [get_property $end points]

  # Count from the launching clock pin of a register or macro
  # A port's path starts at the port, behind its outside delay.
  set cell 0.0
  set wire 0.0
  set levels 0
  set buffers 0
  set source [dict get $check_json source_path]
  set first [lindex $source 0]
  if {[dict get $first pin] ne [get_full_name [[lindex $points 0] pin]]} {
    set cell [expr {[ps [[lindex $points 0] arrival]] - [ps [dict get $first arrival]]}]
  }
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set pin [$point pin]
    set delay [ps [expr {[$point arrival] - [$previous arrival]}]]
    if {[sta::pin_direction $pin] eq "output"} {
      set cell [expr {$cell + $delay}]
      incr levels
      if {[regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr buffers
      }
    } else {
      set wire [expr {$wire + $delay}]
    }
    set previous $point
  }
  set total [expr {$cell + $wire}]
  if {$total <= 0} {
    fail "path to $finish has no data path delay"
  }

  # Name the start as sign-off does: the register, the macro or the port
  set launch [clock_latency $check_json source_clock_path]
  if {[$start_pin is_top_level_port]} {
    set start [get_full_name $start_pin]
    if {[dict exists $check_json source_clock_edge]} {
      set launch [port_latency $start $side [dict get $check_json source_clock_edge]]
    }
  } else {
    set start [get_full_name [$start_pin instance]]
  }
  lappend rows [list [format %+.1f [ps [$end slack]]] $start $finish [unit_of $start_pin] [unit_of $end_pin] \
    $levels $buffers [format "%.1f (%.0f%%)" $cell [expr {100 * $cell / $total}]] \
    [format "%.1f (%.0f%%)" $wire [expr {100 * $wire / $total}]] \
    $launch [clock_latency $check_json target_clock_path]]
}

# Compare the worst slack with sign-off's
set worst [ps [sta::worst_slack_cmd $side]]
set signoff [signoff_worst $signoff_report]
set agreement [format "worst %s slack %+.1f ps here, %+.1f ps in the sign-off report" $check $worst $signoff]
puts "paths: $agreement"

# Write the table
set header {slack start end {start unit} {end unit} levels buffers {cell ps} {wire ps} {launch ps} {capture ps}}
set widths {}
foreach column $header {
  lappend widths [string length $column]
}
foreach row $rows {
  set at 0
  foreach field $row {
    lset widths $at [expr {max([lindex $widths $at], [string length $field])}]
    incr at
  }
}
set channel [open $report w]
puts $channel "$mode mode, $check at $corner"
puts $channel ""
foreach row [concat [list $header] $rows] {
  set cells {}
  foreach field $row width $widths {
    lappend cells [format "%-*s" $width $field]
  }
  puts $channel [string trimright [join $cells "  "]]
}
puts $channel ""
puts $channel "The $agreement."

# Write the worst slack of each group of slice pins
# The slice's groups are its ports, and the top's are the same pins on all
# eight slices, reached from the top's side (inputs) or left from the slice
# (outputs). The table is what the slice-top split is derived from.
if {$level eq "morlaix_slice"} {
  set groups {
    in l2_valid in l2_desc* in bat_grant* in bat_refuse in cfg_* in bist_start in rst_n in scan_in*
    out l2_ready out bat_* out dsc_* out bist_done out bist_fail out sts_idle out scan_out*
  }
} else {
  set groups {
    in l2_valid in l2_desc* in bat_grant* in bat_refuse in cfg_* in bist_start in rst_n in scan_in*
    out l2_ready out bat_req out bat_key* out bat_len* out bat_id* out dsc_* out bist_done out bist_fail out sts_idle out scan_out*
  }
}
puts $channel ""
puts $channel "Worst $check slack by group of slice pins"
puts $channel ""
foreach {direction group} $groups {
  if {$level eq "morlaix_slice"} {
    set pins [get_ports $group]
    set through [expr {$direction eq "in" ? "-from" : "-to"}]
  } else {
    set pins [get_pins u_slice*/$group]
    set through [expr {$direction eq "in" ? "-to" : "-through"}]
  }
  if {[llength $pins] == 0} {
    fail "no slice pin matches $group"
  }
  set found [find_timing_paths -path_delay $side $through $pins -group_path_count 1]
  if {[llength $found] == 0} {
    puts $channel [format "%-4s %-12s %s" $direction $group "no constrained path"]
    continue
  }
  set path [lindex $found 0]
  puts $channel [format "%-4s %-12s %+8.1f  %s to %s" $direction $group [ps [$path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $channel

if {abs($worst - $signoff) > 0.5} {
  fail "worst $check slack differs from sign-off by more than 0.5 ps"
}
puts "paths: $level $mode $corner written to $report"
exit 0
