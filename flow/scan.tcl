# Scan swap and stitching

# Find a pin of an instance
# The placer has no scan commands, so flops are swapped for their scan twins
# and chained by location with plain database edits.
proc scan_iterm {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} {
      return $iterm
    }
  }
  error "[$inst getName] has no pin $pin"
}

# Net of a port, made if the port has none
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swap every DFFHQNx* for the SDFHx* of the same size and threshold
# The new cell takes the old name, so that registers still pair with the RTL,
# and its scan enable goes to the scan_en port. Returns the number swapped.
proc scan_swap {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_port_net $block $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set old [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$old getName] -> size vt]} {
      continue
    }
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "no scan twin for [$old getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[scan_iterm $inst $pin] getNet]
    }
    $inst rename "${name}__unscanned"
    set twin [odb::dbInst_create $block $master $name]
    foreach pin {CLK D QN} {
      set net [dict get $nets $pin]
      if {$net ne "NULL"} {
        [scan_iterm $twin $pin] connect $net
      }
    }
    [scan_iterm $twin SE] connect $enable
    odb::dbInst_destroy $inst
    incr swapped
  }
  return $swapped
}

# Order one chain
# The flops go north along the west half of their strip and come back south
# along the east half, in bins of four rows that alternate direction, so that
# both ends of the chain lie near the south edge.
proc scan_order {flops} {
  set placed {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set bin [expr {4 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
  set order {}
  foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] \
    direction {1 -1} {
    set keyed {}
    foreach entry $part {
      lassign $entry inst x y
      set row [expr {$y / $bin}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst [expr {$direction * $row}] $along]
    }
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Stitch chains by location
# flops: the scan flops, split into as many strips from west to east as there
# are chains. A chain never ends on a flop whose name matches a pattern in
# no_end (a synchronizer's first stage). SDFH has only QN, so each flop
# inverts, and a chain of odd length inverts the shifted data.
proc scan_stitch {flops in_ports out_ports no_end report} {
  set block [ord::get_db_block]
  set chains [llength $in_ports]
  set placed {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]
  set channel [open $report w]
  puts $channel [format "%-12s %-7s %-9s %-40s %s" input length inverted first last]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set from [expr {$chain * $total / $chains}]
    set to [expr {($chain + 1) * $total / $chains - 1}]
    set order [scan_order [lmap entry [lrange $placed $from $to] {lindex $entry 0}]]

    # Keep a synchronizer off the end
    set last [expr {[llength $order] - 1}]
    set end $last
    while {$end >= 0 && [scan_matches [[lindex $order $end] getName] $no_end]} {
      incr end -1
    }
    if {$end < 0} {
      error "chain $chain has only flops that may not end it"
    }
    if {$end != $last} {
      set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    }

    # Connect scan input, flops and scan output
    set previous [scan_port_net $block [lindex $in_ports $chain]]
    foreach inst $order {
      set si [scan_iterm $inst SI]
      $si disconnect
      $si connect $previous
      set qn [scan_iterm $inst QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]__scan"]
        $qn connect $previous
      }
    }
    scan_drive_port $block [lindex $out_ports $chain] $previous

    set length [llength $order]
    puts $channel [format "%-12s %-7d %-9s %-40s %s" [lindex $in_ports $chain] $length \
      [expr {$length % 2 ? "yes" : "no"}] [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts "scan chain from [lindex $in_ports $chain]: $length flops"
  }
  close $channel
}

# Match a name against patterns
proc scan_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Drive a scan output from the chain's last net
# The port keeps its output buffer, whose input moves from the constant to
# the chain. A tie cell left without loads is removed.
proc scan_drive_port {block port net} {
  set port_net [scan_port_net $block $port]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    [$block findBTerm $port] disconnect
    [$block findBTerm $port] connect $net
    return
  }
  set cell [$driver getInst]
  set inputs [lmap iterm [$cell getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $inputs] != 1} {
    error "$port is driven by [$cell getName], which is no buffer"
  }
  set input [lindex $inputs 0]
  set old [$input getNet]
  $input disconnect
  $input connect $net
  if {$old ne "NULL" && [scan_loads $old] == 0} {
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }
}

# Count the loads of a net
proc scan_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Clock port of a flop
# Follows the clock pin's net back through buffers, inverters and clock gates
# to the port that drives it.
proc scan_clock_port {inst} {
  set net [[scan_iterm $inst CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}
