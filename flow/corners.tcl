# Layout setup after the clock tree

# Read both corners
# Repair and routing time setup at the slow corner and hold at the fast one
# in the same session. The SRAM has a typical view only, which serves both,
# derated by the SDC.
proc read_corners {} {
  define_corners slow fast
  foreach lib $::env(LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

# Read the constraints behind the tree
# With the tree built the SDC counts its port delays from the registers' mean
# clock arrival, so it is read again whenever the tree or its parasitics
# change.
proc read_tree_constraints {} {
  global platform
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  set_clock_wires
}

# Estimate clock wires on M5
# The platform's estimate for clock wires is far above what M5 gives.
proc set_clock_wires {} {
  set_wire_rc -clock -layer M5
}

# Open a stage behind the tree with both corners
proc load_corner_stage {stage} {
  global build
  read_db $build/$stage.odb
  read_corners
  read_tree_constraints
  set_layers
}

# Report timing at both corners
# Setup is worst at the slow corner and hold at the fast one; the summary
# lines take the worst over both.
proc report_corner_timing {stage} {
  global build
  set report $build/reports/$stage.timing.txt
  file mkdir [file dirname $report]
  report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $report
  report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded >> $report
  report_clock_skew >> $report
  report_clock_skew -hold >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  foreach target [list stdout $report] {
    set redirect [expr {$target eq "stdout" ? {} : [list >> $target]}]
    report_worst_slack -max {*}$redirect
    report_tns {*}$redirect
    report_worst_slack -min {*}$redirect
    report_tns -min {*}$redirect
    report_design_area {*}$redirect
  }
  puts "timing of $stage in $report"
}

# Name a pad buffer after its pin
proc pad_name {pin} {
  return [string map {/ _ . _ \\ {} [ _ ] _ $ _} [get_full_name $pin]]
}

# Pad the hold misses that repair leaves
# Repair keeps its own setup reserve and leaves register inputs that miss
# hold by a few ps where setup has less than that reserve to spare (inputs
# behind a clock gate, whose branch runs late). Each gets one delay buffer
# right at its pin if its setup slack covers the buffer twice over.
proc pad_hold_misses {buffer_cell least_setup} {
  set padded 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    set hold [get_property $pin slack_min]
    if {$hold eq "INF" || $hold >= 0} continue
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup < $least_setup} {
      if {[shift_driver_flavours $pin hold]} {
        continue
      }
      puts [format "hold miss at %s (%.1f ps) kept: setup slack %.1f ps" [get_full_name $pin] $hold $setup]
      continue
    }
    set name [pad_name $pin]
    insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
      -buffer_name hold_pad_$name -net_name hold_pad_net_$name
    incr padded
  }
  puts "padded $padded hold misses with $buffer_cell"
}

# Keep hold margin at the inputs of hardened blocks
# The top times a block by its views, and flat timing across the hierarchy
# reads hold at the block's input registers worse than the views do. Each
# input pin of the named blocks with less hold slack than the margin gets a
# delay buffer right at the pin, in up to two passes, where its setup slack
# covers the buffer.
proc pad_block_inputs {masters buffer_cell margin least_setup} {
  set padded 0
  for {set pass 0} {$pass < 2} {incr pass} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ni $masters} continue
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[get_property $pin is_clock]} continue
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold eq "INF" || $hold >= $margin || ($setup ne "INF" && $setup < $least_setup)} continue
        lappend pins $pin
      }
    }
    foreach pin $pins {
      set name [pad_name $pin]
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
        -buffer_name block_hold_${pass}_$name -net_name block_hold_net_${pass}_$name
    }
    incr padded [llength $pins]
    if {[llength $pins] == 0} break
  }
  puts "padded $padded block inputs to $margin ps of hold with $buffer_cell"
}

# Change the flavour of the gates ahead of a pin
# Where a check misses by a few ps and the other check at the same pin has
# room, the gates that drive the pin (up to three, back through buffers and
# inverters) take the next threshold flavour of the same size: slower for a
# hold miss, faster for a setup miss. A change stays only if both checks
# then pass. Returns 1 when that mended the miss.
proc shift_driver_flavours {pin check} {
  if {$check eq "hold"} {
    set next {SL L L R}
  } else {
    set next {R L L SL}
  }
  set at $pin
  for {set level 0} {$level < 3} {incr level} {
    set driver [get_pins -of_objects [get_nets -of_objects $at] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour] && [dict exists $next $flavour]} {
      replace_cell $cell $stem[dict get $next $flavour]
      if {[get_property $pin slack_min] >= 0 && [get_property $pin slack_max] >= 0} {
        puts "$check miss at [get_full_name $pin] mended: [get_full_name $cell] to $stem[dict get $next $flavour]"
        return 1
      }
      replace_cell $cell $master
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set at [get_pins -of_objects $cell -filter "direction == input"]
  }
  return 0
}

# Mend the setup misses that sizing leaves
proc mend_setup_misses {} {
  set mended 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    set setup [get_property $pin slack_max]
    if {$setup eq "INF" || $setup >= 0} continue
    incr mended [shift_driver_flavours $pin setup]
  }
  puts "mended $mended setup misses by flavour"
}

# Find the buffers that drive a register clock pin slower than a slew
proc slow_clock_drivers {slow_slew} {
  set drivers {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    if {[get_property $pin slew_max] <= $slow_slew} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}

# Sharpen the clock at the registers
# Sign-off holds every register's clock pin to 60 ps of slew at TT, which the
# routed wires of a full leaf can exceed. Each buffer that drives a register
# clock pin slower than the given slew at SS takes the next larger clock
# buffer, in up to three passes.
proc sharpen_clock_leaves {slow_slew} {
  set sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
  set changed 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set resized 0
    foreach name [slow_clock_drivers $slow_slew] {
      set cell [get_cells $name]
      if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> size flavour]} {
        puts "clock driver $name is not a buffer, left as it is"
        continue
      }
      set next [expr {[lsearch $sizes $size] + 1}]
      if {$next == 0 || $next >= [llength $sizes]} continue
      replace_cell $cell [lindex $sizes $next]_ASAP7_75t_$flavour
      incr resized
    }
    incr changed $resized
    if {$resized == 0} break
  }
  puts "sharpened $changed clock buffers to at most $slow_slew ps of slew at the register pins"
}

# Hold the share of SLVT cells
# Repair on the global routes reads the top's long wires slower than they
# extract, and buys the difference with SLVT. On extracted wires, the SLVT
# gates with the most setup slack at their output take their LVT twin, the
# slackest first, until at most the given share of the logic cells is SLVT.
# Only gates with at least the given slack change, and the repair rounds
# that follow mend any path that the changes left short.
proc limit_slvt_share {limit least_slack} {
  set logic 0
  set slvt 0
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr logic
    if {![regexp {^(.*_ASAP7_75t_)SL$} [$master getName] -> stem]} continue
    incr slvt
    if {[$inst isDoNotTouch] || [[ord::get_db] findMaster ${stem}L] eq "NULL"} continue
    set cell [get_cells [$inst getName]]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $output] != 1} continue
    set net [[sta::sta_to_db_pin $output] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set slack [get_property $output slack_max]
    if {$slack eq "INF" || $slack < $least_slack} continue
    lappend candidates [list $slack $cell ${stem}L]
  }
  set excess [expr {$slvt - int(floor($limit * $logic))}]
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$swapped >= $excess} break
    lassign $candidate slack cell twin
    replace_cell $cell $twin
    incr swapped
  }
  puts [format "SLVT: %d of %d logic cells, %d with %.0f ps to spare; %d changed to LVT, %.1f%% left" \
    $slvt $logic [llength $candidates] $least_slack $swapped [expr {100.0 * ($slvt - $swapped) / $logic}]]
}

# Give the port registers a fast flavour
# The slice's port budgets leave a window of a few ps between setup at the
# slow corner and hold at the fast one, after uncertainty and derates on the
# clock. A faster scan flop of the same size has both a shorter setup and a
# shorter hold time, so the registers that capture data inputs take it.
proc speed_up_port_registers {flavour skip_ports} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $skip_ports} {
      lappend inputs $port
    }
  }
  set swapped 0
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
    set master [get_property $cell ref_name]
    if {![regexp {^(SDFHx\d+)_ASAP7_75t_(R|L)$} $master -> size vt]} continue
    replace_cell $cell ${size}_ASAP7_75t_$flavour
    incr swapped
  }
  puts "$swapped port registers swapped to $flavour"
}
