# Top supply drop from the bumps

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
load_corner_stage $::env(STAGE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
file mkdir $build/reports

# Typical corner supply
set supply 0.7

# Give M8 and M9 their resistance
# The platform's RC script, read with the constraints, sets M1 to M7 and the
# vias, and leaves M8 and M9 without a value, which stops the analysis. Its
# extraction rules give them 8.4e-3 and 8.9e-3 kohm/um at the 40 nm minimum
# width (0.34 and 0.36 ohm a square). The sign-off manual, in its notes on
# closing, gives 0.01 kohm/um (0.4 ohm a square) for both, and this analysis
# takes that, because the top is judged there.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Read the feed points
# power/sources.toml gives each net's points on the M9 straps under its
# bumps, the same points that sign-off feeds. Each becomes a source of a
# tenth of a micron, so that it lands on one node as a point does.
set nets {VDD VDD_SW VSS}
foreach net $nets {
  set points($net) 0
  set sources($net) [open $build/reports/supply_drop.$net.vsrc w]
}
set toml [open power/sources.toml]
set net ""
while {[gets $toml line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line] || $line eq {[power]}} {
    continue
  } elseif {[regexp {^sources\.(\w+) = \[$} $line -> net]} {
    if {$net ni $nets} {
      error "power/sources.toml: no analysis for net $net"
    }
  } elseif {$net ne "" && [regexp {^\["M9", ([0-9.]+), ([0-9.]+)\],?$} $line -> x y]} {
    puts $sources($net) "$x, $y, 0.1, [expr {$net eq "VSS" ? 0.0 : $supply}]"
    incr points($net)
  } elseif {$line eq "\]"} {
    set net ""
  } else {
    error "power/sources.toml: unparsed line '$line'"
  }
}
close $toml
foreach net $nets {
  close $sources($net)
  if {$points($net) == 0} {
    error "power/sources.toml: no feed point for $net"
  }
  puts "$net: $points($net) feed points"
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VSS" ? 0.0 : $supply}] -corner slow
}

# Find each slice's power
# The slices' timing views carry no power, so each slice draws what its own
# sign-off run found. SLICE_POWER_MW stands in while that report is being
# written again.
if {[info exists ::env(SLICE_POWER_MW)]} {
  set slice_power $::env(SLICE_POWER_MW)
  puts "each slice draws $slice_power mW (SLICE_POWER_MW)"
} else {
  set report [open build/signoff/morlaix_slice/report.json]
  set text [read $report]
  close $report
  if {![regexp {"power_mw": *([0-9.eE+-]+)} $text -> slice_power]} {
    error "no power_mw in the slice's sign-off report"
  }
  puts "each slice draws $slice_power mW (the slice's sign-off report)"
}

# Analyse VDD
# Only the top's own cells sit on VDD, so it goes first, before the layer
# changes below.
analyze_power_grid -net VDD -corner slow -vsrc $build/reports/supply_drop.VDD.vsrc \
  -voltage_file $build/reports/supply_drop.VDD.csv

# Load each slice at its centre
# Sign-off ties a slice's supply pin to the centre of every one of its pin
# shapes and draws the slice's whole current there. This analysis would
# spread the current over the pin shapes instead, and find the drop in other
# places. So for this session each slice gets a sink cell at its centre, on
# an M5 bus that crosses the centre of every pin shape of its net through a
# VIA56, and M5 and V5 take almost no resistance from here on. Otherwise only
# the via stacks under the top's own cells use them, which makes VSS read a
# little low there.
set sink_lef $build/reports/supply_drop_sink.lef
set lef [open $sink_lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO supply_drop_sink\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 1 BY 1 ;"
foreach {pin use} {VDD POWER VSS GROUND} {
  puts $lef "  PIN $pin\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
  puts $lef "        RECT 0.356 0 0.644 1 ;\n    END\n  END $pin"
}
puts $lef "END supply_drop_sink\nEND LIBRARY"
close $lef
read_lef $sink_lef
set sink_master [[ord::get_db] findMaster supply_drop_sink]

set m5 [$tech findLayer M5]
set via56 [$tech findVia VIA56]
set bus_half [expr {round(0.144 * $unit)}]
set sink_half [expr {round(0.5 * $unit)}]
set slice_nets {VDD VDD_SW VSS VSS}
foreach {pin net} $slice_nets {
  set bus($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
}
set slices {}
foreach inst [get_cells -filter "ref_name == morlaix_slice"] {
  set name [get_full_name $inst]
  lappend slices $name
  set slice [$block findInst $name]
  set box [$slice getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set sink [odb::dbInst_create $block $sink_master supply_drop_$name]
  $sink setLocation [expr {$x - $sink_half}] [expr {$y - $sink_half}]
  $sink setPlacementStatus PLACED
  set transform [$slice getTransform]
  foreach {pin net} $slice_nets {
    [$sink findITerm $pin] connect [$block findNet $net]
    set centres {}
    foreach mpin [[[$slice getMaster] findMTerm $pin] getMPins] {
      foreach shape [$mpin getGeometry] {
        set rect [$shape getBox]
        $transform apply $rect
        lappend centres [expr {([$rect yMin] + [$rect yMax]) / 2}]
      }
    }
    if {[llength $centres] == 0} {
      error "$name: no pin shape of $pin"
    }
    set centres [lsort -integer $centres]
    odb::dbSBox_create $bus($net) $m5 [expr {$x - $bus_half}] \
      [expr {min([lindex $centres 0], $y - $sink_half)}] [expr {$x + $bus_half}] \
      [expr {max([lindex $centres end], $y + $sink_half)}] STRIPE
    foreach centre $centres {
      odb::dbSBox_create $bus($net) $via56 $x $centre STRIPE
    }
  }
  set_pdnsim_inst_power -inst $name -power 0 -corner slow
  set_pdnsim_inst_power -inst supply_drop_$name -power [expr {$slice_power / 1000.0}] -corner slow
}
if {[llength $slices] != 8} {
  error "found [llength $slices] slices, expected 8"
}
set_layer_rc -layer M5 -resistance 1e-9
set_layer_rc -via V5 -resistance 1e-9

# Analyse the slices' supplies
foreach net {VDD_SW VSS} {
  analyze_power_grid -net $net -corner slow -vsrc $build/reports/supply_drop.$net.vsrc \
    -voltage_file $build/reports/supply_drop.$net.csv
}

# Summarize each net's drop
# The worst pin and each slice's sink come from the voltage files. A file
# with a line that does not read as a pin's voltage stops the summary.
set summary [open $build/reports/supply_drop.txt w]
puts $summary "net worst_mv worst_pct worst_pin [join $slices { }]"
foreach net $nets {
  set csv [open $build/reports/supply_drop.$net.csv]
  gets $csv
  set worst -1.0
  set worst_pin ""
  array unset sink_drop
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      error "supply_drop.$net.csv: unparsed line '$line'"
    }
    set drop [expr {$net eq "VSS" ? $voltage : $supply - $voltage}]
    if {[string match supply_drop_* $inst]} {
      set sink_drop([string range $inst 12 end]) $drop
    }
    if {$drop > $worst} {
      set worst $drop
      set worst_pin $inst/$terminal
    }
  }
  close $csv
  if {$worst < 0} {
    error "supply_drop.$net.csv holds no pin"
  }
  set line [format "%s %.1f %.2f %s" $net [expr {$worst * 1000}] [expr {100 * $worst / $supply}] $worst_pin]
  foreach name $slices {
    if {$net eq "VDD"} {
      append line " -"
    } elseif {![info exists sink_drop($name)]} {
      error "supply_drop.$net.csv has no sink of $name"
    } else {
      append line [format " %.1f" [expr {$sink_drop($name) * 1000}]]
    }
  }
  puts $summary $line
  puts "drop on $line"
}
close $summary
puts "summary in $build/reports/supply_drop.txt (mV and % of $supply V; slices in mV)"
