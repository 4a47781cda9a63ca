# Layout targets not held by the floorplan check

# Read the settings
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/morlaix/$stage.def"}]
set slice_lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : "build/morlaix_slice/views/morlaix_slice.lef"}]
set clock_logs [expr {[info exists ::env(CLOCK_LOGS)] ? $::env(CLOCK_LOGS) : "build/morlaix/logs/4_1_cts.log"}]
set slice_report [expr {[info exists ::env(SLICE_REPORT)] ? $::env(SLICE_REPORT) : "build/signoff/morlaix_slice/report.json"}]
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

# Clock skew and insertion delay of the slice
# Sign-off measures both for the slice's own registers, so they are taken
# from its report.
if {![file readable $slice_report]} {
  report slice_clock 0 "missing $slice_report (no sign-off run of the slice)"
} else {
  set channel [open $slice_report]
  set text [read $channel]
  close $channel
  if {[regexp {"clock_latency_ns": *([0-9.eE+-]+)} $text -> latency] &&
      [regexp {"clock_skew_ns": *([0-9.eE+-]+)} $text -> skew]} {
    puts [format "FIGURE morlaix_slice clk_mp latency %.2f skew %.2f" [expr {$latency * 1000}] [expr {$skew * 1000}]]
    report slice_clock 1 "from $slice_report"
  } else {
    report slice_clock 0 "no clock figures in $slice_report"
  }
}

# Clock skew and insertion delay across the hierarchy
# Sign-off counts only the top's own registers, so the top's figures, which
# include each slice's inner latency, are taken from report_clock_skew in its
# clock tree stage. Its
# table gives latency, CRPR and skew on the line of the worst pair, or, with
# derates set, the earliest and latest latency on one line and the skew on
# the next, for each pair of edges; the first pair counts.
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
    } elseif {$clock ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> earliest latency]} {
      set latest $latency
    } elseif {$clock ne "" && [info exists latest] && [regexp {^\s*(-?[0-9.]+)\s+skew\s*$} $line -> skew]} {
      puts "FIGURE $level $clock latency $latest skew $skew"
      incr found
      set clock ""
      unset latest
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
