# Cell growth by class

# Read the settings
foreach name {CELLS_DESIGN CELLS_NETLIST CELLS_DATABASE CELLS_REPORT} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
set design $::env(CELLS_DESIGN)
set netlist $::env(CELLS_NETLIST)
set database $::env(CELLS_DATABASE)
set report_file $::env(CELLS_REPORT)
foreach file [list $netlist $database] {
  if {![file readable $file]} {
    puts "FAIL input: $file is missing"
    file delete $report_file
    exit 1
  }
}

# Classes of added cells
# Each rule names a class, the name stems that the flow's commands give
# (a stem ending in _ takes any name behind it, any other stem only a
# number), and the masters that those commands place. The first rule that
# fits takes the cell. Tie cells are known by their master's type, because
# repair names them after the pin that they feed.
set rules {
  {fill      {FILLER_}                                {^(FILLER|DECAP)}}
  {taps      {TAP_TAPCELL_ROW_ PHY_EDGE_ROW_}         {^TAPCELL_}}
  {clock     {clkbuf_leaf_ clkbuf_sram_ clkbuf_ clkload clkdelay_} {^BUF}}
  {hold      {hold hold_pad_ block_hold_}             {^BUF}}
  {port      {input input_ output output_}            {^BUF}}
  {repair    {rebuffer load_slew max_length}          {^(BUF|INV)}}
  {clone     {clone}                                  {.}}
}
set class_titles {
  repair "timing and design repair buffers"
  clone  "cloned gates"
  hold   "hold buffers"
  clock  "clock tree buffers"
  port   "port buffers"
  clamp  "clamp enable buffers"
  tie    "tie cells"
  other  "unclassified"
  taps   "taps and endcaps"
  fill   "fill"
}
set counted_classes {repair clone hold clock port clamp tie other}
set location_titles {feedthrough "feedthrough" port "port path" macro "macro path" inside "inside"}

# Clamps and constant ports
# A clamp is the AND cell of the isolation module, with its enable on B.
# The scan controls are constant in every timed mode, so their buffer trees
# stand apart from the port paths.
set clamp_pattern {*clamp*.u_and}
set clamp_enable_pin B
set constant_ports {scan_en scan_mode}
set clock_ports {clk_mp clk_reg}

# Match a name against the rules
proc classify {name master type} {
  global rules
  if {$type in {CORE_TIEHIGH CORE_TIELOW} && [string match TIE* $master]} {
    return [list tie [string range $master 0 4]]
  }
  foreach rule $rules {
    lassign $rule class stems masters
    foreach stem $stems {
      if {[string index $stem end] eq "_"} {
        set fits [string match $stem* $name]
      } else {
        set fits [regexp "^$stem\[0-9\]+\$" $name]
      }
      if {$fits} {
        if {[regexp $masters $master]} {
          return [list $class $stem]
        }
        return [list other "$stem on $master"]
      }
    }
  }
  return [list other [regsub {[0-9]+$} $name {}]]
}

# Area of a master in um2
proc master_area {master} {
  global unit
  expr {[$master getWidth] * [$master getHeight] / $unit / $unit}
}

# Single-input buffers and inverters
proc is_buffer {master} {
  regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]
}

# Sequential cells and macros end a cone
proc ends_cone {master} {
  global sequential
  set name [$master getName]
  if {![info exists sequential($name)]} {
    set sequential($name) [$master isBlock]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set sequential($name) 1
      }
    }
  }
  return $sequential($name)
}

# Mark the nets of a cone
# Walks from the given nets through logic (or through buffers and inverters
# only) forward to the loads or backward to the drivers, and returns a dict
# of the nets reached.
proc trace_cone {nets direction through} {
  set marked [dict create]
  set front {}
  foreach net $nets {
    dict set marked [$net getName] 1
    lappend front $net
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[ends_cone $master]} continue
        if {$through eq "buffers" && ![is_buffer $master]} continue
        foreach other [[$iterm getInst] getITerms] {
          if {$direction eq "forward" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
          set reached [$other getNet]
          if {$reached eq "NULL" || [dict exists $marked [$reached getName]]} continue
          dict set marked [$reached getName] 1
          lappend next $reached
        }
      }
    }
    set front $next
  }
  return $marked
}

# Read the final database
read_db $database
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $unit / $unit}]
puts "read $database: [llength [$block getInsts]] instances"

# Find the cone sources
# Macro clock pins are plain signal pins in their LEF, so the clock nets are
# found from the clock ports and left out.
set input_nets {}
set input_buses {}
set output_buses {}
set clock_nets {}
set output_nets {}
set constant_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in $constant_ports} {
    lappend constant_nets $net
  } elseif {[$bterm getName] in $clock_ports} {
    lappend clock_nets $net
  } elseif {[$bterm getIoType] eq "INPUT"} {
    lappend input_nets $net
    dict lappend input_buses [regsub {\[.*} [$bterm getName] {}] $net
  } else {
    lappend output_nets $net
    dict lappend output_buses [regsub {\[.*} [$bterm getName] {}] $net
  }
}
set clock_tree [trace_cone $clock_nets forward buffers]
set macro_out_nets {}
set macro_in_nets {}
set enable_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $clock_tree [$net getName]]} continue
      if {[$iterm isOutputSignal]} {
        lappend macro_out_nets $net
      } elseif {[$iterm isInputSignal]} {
        lappend macro_in_nets $net
      }
    }
  } elseif {[string match $clamp_pattern [string map {\\ {}} [$inst getName]]]} {
    set iterm [$inst findITerm $clamp_enable_pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend enable_nets [$iterm getNet]
    }
  }
}
puts "cone sources: [llength $input_nets] input and [llength $output_nets] output ports,\
  [llength $macro_out_nets] macro output and [llength $macro_in_nets] macro input nets,\
  [llength $enable_nets] clamp enables"

# Trace the cones
set from_inputs [trace_cone $input_nets forward logic]
set to_outputs [trace_cone $output_nets backward logic]
set from_macros [trace_cone $macro_out_nets forward logic]
set to_macros [trace_cone $macro_in_nets backward logic]
set clamp_trees [trace_cone $enable_nets backward buffers]

# Find the feedthroughs
# A feedthrough runs from a port to a macro pin, or back, through buffers
# and inverters alone. Each net on one is marked with its port's name.
set to_macro_pins [trace_cone $macro_in_nets backward buffers]
set from_macro_pins [trace_cone $macro_out_nets forward buffers]
set feedthroughs [dict create]
foreach {buses direction macro_side} [list $input_buses forward $to_macro_pins \
    $output_buses backward $from_macro_pins] {
  dict for {bus nets} $buses {
    dict for {net_name marked} [trace_cone $nets $direction buffers] {
      if {[dict exists $macro_side $net_name]} {
        dict set feedthroughs $net_name $bus
      }
    }
  }
}
set constant_trees [trace_cone $constant_nets forward buffers]

# Record the final instances
# Each cell keeps its master, area, place on the paths and whether it drives
# a clamp enable or hangs on a scan control. Placed cells are counted by
# master type, without taps, endcaps, fill and macros.
set placed 0
set placed_area 0.0
set macros 0
set macro_area 0.0
array set final {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  set name [$inst getName]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {$input eq "" && [$iterm isInputSignal]} {
      set input [[$iterm getNet] getName]
    }
    if {$output eq "" && [$iterm isOutputSignal]} {
      set output [[$iterm getNet] getName]
    }
  }
  set on_port [expr {$input ne "" && ([dict exists $from_inputs $input] || [dict exists $to_outputs $input])}]
  set on_macro [expr {$input ne "" && ([dict exists $from_macros $input] || [dict exists $to_macros $input])}]
  set location [expr {$on_port ? "port" : ($on_macro ? "macro" : "inside")}]
  set bus ""
  if {$input ne "" && [dict exists $feedthroughs $input]} {
    set location feedthrough
    set bus [dict get $feedthroughs $input]
  }
  set clamp [expr {[is_buffer $master] && $output ne "" && [dict exists $clamp_trees $output]}]
  set constant [expr {[is_buffer $master] && $input ne "" && [dict exists $constant_trees $input]}]
  set final($name) [list [$master getName] [$master getType] $area $location $clamp $constant $bus]
  if {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match ENDCAP* [$master getType]]} {
    incr placed
    set placed_area [expr {$placed_area + $area}]
  }
}

# Read the synthesized netlist
# Linking the netlist replaces the final design in this session, which is
# why everything needed from the final database is recorded above. No
# Liberty is read, so the warning for each master without one is muted.
suppress_message ORD 2011
read_verilog $netlist
if {[catch {link_design $design} message]} {
  puts "FAIL input: $netlist does not link as $design: $message"
  exit 1
}
set block [ord::get_db_block]
set synthesized 0
set synthesized_area 0.0
set synthesized_macros 0
array set synth {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr synthesized_macros
    continue
  }
  set synth([$inst getName]) [list [$master getName] [master_area $master]]
  incr synthesized
  set synthesized_area [expr {$synthesized_area + [master_area $master]}]
}
puts "read $netlist: $synthesized standard cells and $synthesized_macros macros"
if {$synthesized == 0} {
  puts "FAIL input: $netlist holds no standard cell"
  exit 1
}

# Classify the added cells
foreach class [concat $counted_classes taps fill] {
  set class_count($class) 0
  set class_area($class) 0.0
  foreach location [dict keys $location_titles] {
    set class_where($class,$location) 0
  }
}
array set stems {}
array set unknown {}
set feedthrough_cells [dict create]
set constant_count 0
foreach name [array names final] {
  lassign $final($name) master type cell_area location clamp constant bus
  if {[info exists synth($name)]} continue
  lassign [classify $name $master $type] class stem
  if {$class eq "repair" && $clamp} {
    set class clamp
  }
  if {$class eq "repair" && $constant} {
    incr constant_count
  }
  if {$class eq "other" && [llength [array names unknown]] < 200} {
    lappend unknown($stem) $name
  }
  incr class_count($class)
  set class_area($class) [expr {$class_area($class) + $cell_area}]
  incr class_where($class,$location)
  if {$bus ne ""} {
    dict incr feedthrough_cells "$bus [dict get $class_titles $class]"
  }
  if {$class in $counted_classes} {
    if {![info exists stems($class,$stem)]} {
      set stems($class,$stem) 0
    }
    incr stems($class,$stem)
  }
}

# Count the cells that stayed, changed or went
set swapped 0
set resized 0
set changed_area 0.0
set removed 0
set removed_area 0.0
array set removed_kind {}
foreach name [array names synth] {
  lassign $synth($name) master cell_area
  if {![info exists final($name)]} {
    incr removed
    set removed_area [expr {$removed_area + $cell_area}]
    set kind [expr {[regexp {^(BUF|INV|HB)} $master] ? [string range $master 0 2] : "logic"}]
    if {![info exists removed_kind($kind)]} {
      set removed_kind($kind) 0
    }
    incr removed_kind($kind)
    continue
  }
  lassign $final($name) final_master type final_area
  if {$final_master ne $master} {
    if {[string match DFFHQN* $master] && [string match SDFH* $final_master]} {
      incr swapped
    } else {
      incr resized
    }
    set changed_area [expr {$changed_area + $final_area - $cell_area}]
  }
}

# Write the report
set lines {}
lappend lines "cell classes of $design"
lappend lines "synthesized netlist: $netlist"
lappend lines "final database: $database"
lappend lines ""
lappend lines [format "%-40s %8d %10.1f um2" "synthesized standard cells" $synthesized $synthesized_area]
lappend lines [format "%-40s %8d %10.1f um2" "placed standard cells" $placed $placed_area]
lappend lines [format "%-40s %8d %10.1f um2" "growth" [expr {$placed - $synthesized}] \
  [expr {$placed_area - $synthesized_area}]]
lappend lines ""
set header [format "%-40s %8s %10s" "added to the placed cells" cells "area um2"]
foreach location [dict keys $location_titles] {
  append header [format " %14s" [dict get $location_titles $location]]
}
lappend lines $header
set total 0
set total_area 0.0
foreach class $counted_classes {
  set line [format "%-40s %8d %10.1f" [dict get $class_titles $class] $class_count($class) $class_area($class)]
  foreach location [dict keys $location_titles] {
    append line [format " %14d" $class_where($class,$location)]
  }
  lappend lines $line
  foreach key [lsort [array names stems $class,*]] {
    lappend lines [format "  %-38s %8d" [lindex [split $key ,] 1] $stems($key)]
  }
  incr total $class_count($class)
  set total_area [expr {$total_area + $class_area($class)}]
}
lappend lines [format "%-40s %8d %10.1f" "removed synthesized cells" [expr {-$removed}] [expr {-$removed_area}]]
foreach kind [lsort [array names removed_kind]] {
  lappend lines [format "  %-38s %8d" $kind [expr {-$removed_kind($kind)}]]
}
lappend lines [format "%-40s %8s %10.1f" "resized, flavour changed or swapped" "" $changed_area]
set sum [expr {$total - $removed}]
set sum_area [expr {$total_area - $removed_area + $changed_area}]
lappend lines [format "%-40s %8d %10.1f" "sum" $sum $sum_area]
lappend lines ""
lappend lines "columns: where each cell's input net lies: on a feedthrough (buffers alone between a port and a"
lappend lines "macro pin), else on a logic path to or from a port, else to or from a macro, else inside"
foreach key [lsort [dict keys $feedthrough_cells]] {
  lappend lines [format "  feedthrough of %-40s %8d" $key [dict get $feedthrough_cells $key]]
}
lappend lines [format "repair buffers on the trees of %s: %d" [join $constant_ports " and "] $constant_count]
lappend lines [format "changed in place: %d flops swapped for scan flops, %d cells resized or of another flavour" \
  $swapped $resized]
lappend lines ""
lappend lines "left out of the placed cells"
lappend lines [format "%-40s %8d %10.1f um2" [dict get $class_titles taps] $class_count(taps) $class_area(taps)]
lappend lines [format "%-40s %8d %10.1f um2" [dict get $class_titles fill] $class_count(fill) $class_area(fill)]
lappend lines [format "%-40s %8d %10.1f um2" "macros" $macros $macro_area]
lappend lines ""
lappend lines [format "core %.1f um2" $core_area]
lappend lines [format "utilization with taps and macros %.2f%%, without taps %.2f%%" \
  [expr {100 * ($placed_area + $class_area(taps) + $macro_area) / $core_area}] \
  [expr {100 * ($placed_area + $macro_area) / $core_area}]]
foreach line $lines {
  puts $line
}

# Stop on an unclassified cell or an open balance
set failed 0
if {$class_count(other)} {
  foreach stem [lsort [array names unknown]] {
    puts "unclassified $stem: [llength $unknown($stem)] such as [lrange $unknown($stem) 0 2]"
  }
  puts "FAIL classes: $class_count(other) added cells fit no class"
  set failed 1
}
if {$sum != $placed - $synthesized || abs($sum_area - ($placed_area - $synthesized_area)) > 0.01} {
  puts "FAIL balance: the classes sum to $sum cells, the growth is [expr {$placed - $synthesized}]"
  set failed 1
}
if {$failed} {
  file delete $report_file
  exit 1
}
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts "PASS balance: $total added less $removed removed is the growth of $sum cells; report in $report_file"
exit 0
