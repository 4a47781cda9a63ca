# Clock tree procedures shared by both levels

# Take the SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers. Their clock pins are cut loose for the build and
# hung on the register tree afterwards.
proc detach_sram_clocks {} {
  global sram_master
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "detached [llength $detached] SRAM clock pins"
  return $detached
}

# Hang each SRAM on the register tree
# Each SRAM's two clock pins (25 fF each) get a buffer of their own beside
# the SRAM, fed from the net that feeds the nearest register leaf. The SRAM
# then sits at the depth of the registers without loading their leaf. Leaves
# behind a clock gate are left out, since the SRAM keeps its ungated clock.
proc attach_sram_clocks {detached buffer_cell} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]

  # Map each buffer's output net to its input net
  set parent {}
  set drivers {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        set output $iterm
      } elseif {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "" || $output eq ""} continue
    dict set parent [[$output getNet] getName] [[$input getNet] getName]
    dict set drivers [[$output getNet] getName] $output
  }

  # Group the pins by SRAM
  set srams {}
  foreach item $detached {
    lassign $item iterm root
    dict lappend srams [[$iterm getInst] getName] $iterm
    dict set roots [[$iterm getInst] getName] $root
  }

  dict for {name iterms} $srams {
    set root [dict get $roots $name]
    lassign [[lindex $iterms 0] getAvgXY] ok pin_x pin_y
    set best ""
    set best_distance 1e30
    dict for {net_name driver} $drivers {
      set sinks 0
      foreach sink [[$driver getNet] getITerms] {
        set master [[$sink getInst] getMaster]
        if {[[$sink getMTerm] getName] eq "CLK" && [regexp {DFF|SDF} [$master getName]]} {
          incr sinks
        }
      }
      if {!$sinks || ![dict exists $parent $net_name]} continue
      set up $net_name
      while {[dict exists $parent $up] && $up ne $root} {
        set up [dict get $parent $up]
      }
      if {$up ne $root} continue
      lassign [$driver getAvgXY] ok x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net_name
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no register leaf of $root found for $name"
    }
    set feed [$block findNet [dict get $parent $best]]
    foreach iterm $iterms {
      $iterm connect $feed
    }
    set safe [string map {\\ {} . _ [ _ ] _} $name]
    insert_buffer -buffer_cell $buffer_cell -load_pins [lmap iterm $iterms {get_pins $name/[[$iterm getMTerm] getName]}] \
      -location [list [expr {$pin_x / $unit - 2.0}] [expr {$pin_y / $unit}]] \
      -buffer_name clkbuf_sram_$safe -net_name clknet_sram_$safe
    puts [format "%s: clock buffer on %s, beside leaf %s (%.1f um)" $name [$feed getName] $best \
      [expr {$best_distance / $unit}]]
  }
}

# Report the clock with the blocks' inner latency
# The slices' registers count with the clock tree path of their timing view,
# so skew and latency here cover both levels.
proc report_clock_with_blocks {} {
  report_clock_latency -include_internal_latency
  report_clock_skew -include_internal_latency
}

# Delay the early branches of a tree
# Where the tree builder leaves whole branches of registers well ahead of the
# rest (at the top, those that it did not balance against the slices' inner
# latency), each such branch gets delay buffers at its root, so that its
# registers meet the late cluster. A branch qualifies when every register
# under it is more than least_gap ahead of the 90th percentile of the clock's
# register latencies.
proc delay_early_branches {clock least_gap buffer_cell buffer_delay} {
  set block [ord::get_db_block]
  set latency {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    dict for {pin time} $pins {
      dict set latency [get_full_name [$pin instance]] $time
    }
  }
  set times [lsort -real [dict values $latency]]
  set target [lindex $times [expr {[llength $times] * 9 / 10}]]

  # Map the tree: each buffer's input net and the latest register under it
  set parent {}
  set latest {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} continue
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      } elseif {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $output eq ""} continue
    dict set parent [$output getName] [$input getName]
  }
  dict for {name time} $latency {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set net [$net getName]
    while {1} {
      if {![dict exists $latest $net] || [dict get $latest $net] < $time} {
        dict set latest $net $time
      }
      if {![dict exists $parent $net]} break
      set net [dict get $parent $net]
    }
  }

  # Take the highest early nets
  set delayed 0
  dict for {net time} $latest {
    set gap [expr {$target - $time}]
    if {$gap <= $least_gap} continue
    if {[dict exists $parent $net]} {
      set up [dict get $parent $net]
      if {[dict exists $latest $up] && $target - [dict get $latest $up] > $least_gap} continue
    }
    set count [expr {int(round($gap / $buffer_delay))}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -net [get_nets $net] -buffer_cell $buffer_cell \
        -buffer_name clkdelay_${delayed}_$index -net_name clkdelay_net_${delayed}_$index
    }
    puts [format "branch %s: latest register %.1f ps, %.1f ps ahead, %d buffers" $net $time $gap $count]
    incr delayed
  }
  puts [format "%s: 90th percentile %.1f ps, %d branches delayed" $clock $target $delayed]
}
