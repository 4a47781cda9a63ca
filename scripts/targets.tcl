# Layout targets not held by the floorplan check

# Read the settings
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/morlaix/$stage.def"}]
set slice_lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : "build/morlaix_slice/views/morlaix_slice.lef"}]
set clock_logs [expr {[info exists ::env(CLOCK_LOGS)] ? $::env(CLOCK_LOGS) : "build/morlaix_slice/logs/4_1_cts.log build/morlaix/logs/4_1_cts.log"}]
set platform $::env(PLATFORM_DIR)
set channel_limit 12.0
set failures 0

proc report {name ok detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} { incr failures }
}

# Channels between the slices
# Neighbours in x order, slice 7 included, each gap at most 12 um.
foreach file [list $def $slice_lef] {
  if {![file readable $file]} {
    report channels 0 "missing input $file"
  }
}
if {$failures == 0} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_lef $slice_lef
  puts "reading $def"
  read_def $def
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set boxes {}
  for {set slice 0} {$slice < 8} {incr slice} {
    set inst [$block findInst u_slice$slice]
    if {$inst eq "NULL" || ![$inst isPlaced]} {
      report channels 0 "u_slice$slice missing or not placed"
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list u_slice$slice [expr {[$box xMin] / $unit}] [expr {[$box xMax] / $unit}] \
      [expr {[$box yMin] / $unit}] [expr {[$box yMax] / $unit}]]
  }
  if {[llength $boxes] == 8} {
    set boxes [lsort -real -index 1 $boxes]
    set widest 0.0
    set wide {}
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
      set gap [expr {[lindex $right 1] - [lindex $left 2]}]
      puts [format "channel %-8s to %-8s %6.2f um" [lindex $left 0] [lindex $right 0] $gap]
      set widest [expr {max($widest, $gap)}]
      if {$gap > $channel_limit || $gap < 0} {
        lappend wide [format "%s-%s %.2f um" [lindex $left 0] [lindex $right 0] $gap]
      }
    }
    report channels [expr {[llength $wide] == 0}] \
      [format "widest channel %.2f um (at most %.0f um) %s" $widest $channel_limit $wide]
  }
}

# Clock skew and insertion delay
# Taken from report_clock_skew in the clock tree stage of each level, whose
# table gives latency, CRPR and skew on the line of the worst pair.
foreach log $clock_logs {
  set level [file tail [file dirname [file dirname $log]]]
  if {![file readable $log]} {
    report clock_report 0 "missing $log (no clock tree stage has run)"
    continue
  }
  set channel [open $log]
  set lines [split [read $channel] "\n"]
  close $channel
  set clock ""
  set found 0
  foreach line $lines {
    if {[regexp {^Clock (\S+)\s*$} $line -> name]} {
      set clock $name
    } elseif {$clock ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$} $line -> latency crpr skew]} {
      puts "FIGURE $level $clock latency $latency skew $skew"
      incr found
      set clock ""
    }
  }
  report clock_report [expr {$found > 0}] \
    [expr {$found ? "$found clocks in $log" : "no report_clock_skew table in $log"}]
}

# Exit with 1 on a miss
if {$failures} {
  puts "targets: FAIL ($failures failed)"
  exit 1
}
puts "targets: PASS"
exit 0
