# Clamp check

# Read the settings
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/morlaix/$stage.def"}]
set upf [expr {[info exists ::env(CHECK_UPF)] ? $::env(CHECK_UPF) : "upf/morlaix.upf"}]
set slice_lib [expr {[info exists ::env(SLICE_LIB)] ? $::env(SLICE_LIB) : "build/morlaix_slice/views/morlaix_slice_SS.lib"}]
set slice_lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : "build/morlaix_slice/views/morlaix_slice.lef"}]
set platform $::env(PLATFORM_DIR)
foreach file [list $def $upf $slice_lef $slice_lib] {
  if {![file readable $file]} {
    puts "clamp check: FAIL (missing input $file)"
    exit 1
  }
}
set failures 0

proc report {name ok detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} { incr failures }
}

# Read the power intent
# OpenROAD's read_upf lacks the supply commands of the standard, so the file
# is run in a bare interpreter whose UPF commands only record their options.
puts "reading $upf"
set reader [interp create -safe]
foreach command {upf_version create_supply_port create_supply_net connect_supply_net
    set_domain_supply_net add_port_state create_pst add_pst_state use_interface_cell
    create_power_domain set_isolation create_power_switch load_upf} {
  interp alias $reader $command {} record_upf $command
}
set intent {}
proc record_upf {command args} {
  lappend ::intent [list $command $args]
}
if {[catch {$reader eval [list source $upf]} message]} {
  # A safe interpreter can't source, so the text is run as a script
  set channel [open $upf]
  set script [read $channel]
  close $channel
  if {[catch {$reader eval $script} message]} {
    puts "clamp check: FAIL (UPF not understood: $message)"
    exit 1
  }
}
interp delete $reader

proc option {arguments name {default ""}} {
  set index [lsearch -exact $arguments $name]
  expr {$index < 0 ? $default : [lindex $arguments [expr {$index + 1}]]}
}

# Gather the isolation strategies
array set domain_power {}
array set domain_elements {}
array set lib_cells {}
set strategies {}
foreach entry $intent {
  lassign $entry command arguments
  switch $command {
    create_power_domain {
      set domain_elements([lindex $arguments 0]) [option $arguments -elements]
    }
    set_domain_supply_net {
      set domain_power([lindex $arguments 0]) [option $arguments -primary_power_net]
    }
    set_isolation {
      lappend strategies [lindex $arguments 0] $arguments
    }
    use_interface_cell {
      set lib_cells([option $arguments -strategy]) [option $arguments -lib_cells]
    }
  }
}
set slices {}
array set strategy_of {}
foreach {name arguments} $strategies {
  set domain [option $arguments -domain]
  set elements [option $arguments -elements $domain_elements($domain)]
  if {[option $arguments -applies_to outputs] ne "outputs" || [option $arguments -location] ne "parent" ||
      [option $arguments -clamp_value] ne "0" || [option $arguments -isolation_sense] ne "low"} {
    report strategy_$name 0 "not an output clamp to 0 at the parent with an active-low enable"
  }
  foreach element $elements {
    lappend slices $element
    set strategy_of($element) $name
    set isolation_power($element) [option $arguments -isolation_power_net]
    set switched_power($element) $domain_power($domain)
  }
}
puts "UPF: [llength $slices] isolated instances ($slices)"
if {[llength $slices] == 0} {
  puts "clamp check: FAIL (the UPF isolates no instance)"
  exit 1
}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $slice_lef
puts "reading $def"
read_def $def
set block [ord::get_db_block]

# Registers and ports that feed a net through logic
proc cone_leaves {net {depth 0}} {
  if {$depth > 24} { return [list "too deep at [$net getName]"] }
  set leaves {}
  foreach bterm [$net getBTerms] {
    lappend leaves "port [$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set sequential 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} { set sequential 1 }
    }
    if {$sequential || [[$inst getMaster] isBlock]} {
      lappend leaves "pin [$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend leaves {*}[cone_leaves [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  lsort -unique $leaves
}

proc supply_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  return [[$iterm getNet] getName]
}

# Walk every output of every isolated instance
set crossings 0
set unloaded {}
set expected 0
set strays {}
set resized {}
set wrong_enable {}
set wrong_supply {}
foreach name $slices {
  set slice [$block findInst $name]
  if {$slice eq "NULL"} {
    report instance_$name 0 "not in $def"
    continue
  }
  set allowed $lib_cells($strategy_of($name))
  set power [supply_net $slice VDD]
  if {$power ne $switched_power($name)} {
    lappend wrong_supply "$name/VDD on '$power', not $switched_power($name)"
  }
  set leaves($name) {}
  set enables($name) {}
  set outputs 0
  foreach mterm [[$slice getMaster] getMTerms] {
    if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] in {POWER GROUND}} continue
    incr outputs
    incr expected
    set pin "$name/[$mterm getName]"
    set iterm [$slice findITerm [$mterm getName]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend strays "$pin unconnected"
      continue
    }
    # Count an output that reaches nothing as no crossing
    # Synthesis removes the clamp of an output that the top never reads
    # (bat_len[4], since the matcher uses the length less one), so its net
    # ends at the slice pin and no VDD cell sees it.
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      lappend unloaded $pin
      continue
    }
    incr crossings
    if {[llength [$net getBTerms]]} {
      lappend strays "$pin reaches port [[lindex [$net getBTerms] 0] getName]"
    }
    set clamps 0
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {$inst eq $slice} continue
      set master [[$inst getMaster] getName]
      set cell [$inst getName]
      if {![regexp {(^|\.)u_(ready_)?clamp[0-9]*(\.g_clamp\[[0-9]+\]\.u_clamp)?\.u_and$} $cell] ||
          [[$sink getMTerm] getName] ne "A" || ![string match AND2x* $master]} {
        lappend strays "$pin reaches $cell ($master/[[$sink getMTerm] getName])"
        continue
      }
      incr clamps
      if {$master ni $allowed} {
        lappend resized "$cell $master"
      }
      set enable [$inst findITerm B]
      lappend enables($name) [$inst getName]
      if {[$enable getNet] eq "NULL"} {
        lappend wrong_enable "$cell B not connected"
      } else {
        foreach leaf [cone_leaves [$enable getNet]] {
          if {$leaf ni $leaves($name)} { lappend leaves($name) $leaf }
        }
      }
      foreach {pin_name want} [list VDD $isolation_power($name) VSS VSS] {
        set got [supply_net $inst $pin_name]
        if {$got ne $want} {
          lappend wrong_supply "$cell/$pin_name on '$got', not $want"
        }
      }
    }
    if {$clamps != 1} {
      lappend strays "$pin reaches $clamps clamps"
    }
  }
  puts [format "%-9s %3d outputs, clamp enables fed by %s" $name $outputs [join $leaves($name) ", "]]
}

# Evaluate the enables
# The clamp inputs are set from the registers and ports that feed them, in
# every combination. All clamps of a slice must then agree, scan_mode = 1
# must open them, and the registers must be able to close them.
foreach library [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_*.lib*] \
    [list $platform/lib/NLDM/fakeregfile_128x64.lib $slice_lib]] {
  read_liberty $library
}
puts "evaluating the clamp enables"
array set clamp_pin {}
foreach pin [get_pins -of_objects [get_cells *u_and]] {
  set clamp_pin([get_full_name $pin]) $pin
}
proc enable_values {name} {
  set values {}
  foreach cell $::enables($name) {
    set key "[string map {\\ {}} $cell]/B"
    if {![info exists ::clamp_pin($key)]} {
      lappend values missing
      continue
    }
    lappend values [sta::pin_sim_logic_value $::clamp_pin($key)]
  }
  lsort -unique $values
}
proc case_pin {leaf} {
  lassign $leaf kind name
  if {$kind eq "port"} { return [get_ports $name] }
  set pattern [string map {\\ {}} $name]
  regsub -all {[][$.\\]} $pattern {\\&} pattern
  get_pins -regexp "^$pattern\$"
}
foreach name $slices {
  if {![llength $enables($name)]} continue
  set drivers [lsearch -all -inline -not -exact $leaves($name) "port scan_mode"]
  if {[lsearch -exact $leaves($name) "port scan_mode"] < 0} {
    lappend wrong_enable "$name clamps not opened by scan_mode"
  }
  if {[llength $drivers] == 0 || [llength $drivers] > 4 || [lsearch -glob $drivers too*] >= 0} {
    lappend wrong_enable "$name clamps fed by $drivers"
    continue
  }
  set_case_analysis 1 [get_ports scan_mode]
  set open [enable_values $name]
  if {$open ne "1"} {
    lappend wrong_enable "$name clamps read $open with scan_mode = 1"
  }
  set_case_analysis 0 [get_ports scan_mode]
  set seen {}
  for {set code 0} {$code < (1 << [llength $drivers])} {incr code} {
    set bit 0
    foreach leaf $drivers {
      set_case_analysis [expr {($code >> $bit) & 1}] [case_pin $leaf]
      incr bit
    }
    set values [enable_values $name]
    if {[llength $values] != 1 || $values ni {0 1}} {
      lappend wrong_enable "$name clamps disagree ($values) for register values $code"
    }
    lappend seen {*}$values
    foreach leaf $drivers {
      unset_case_analysis [case_pin $leaf]
    }
  }
  unset_case_analysis [get_ports scan_mode]
  if {"0" ni $seen || "1" ni $seen} {
    lappend wrong_enable "$name clamps never [expr {"0" ni $seen ? "close" : "open"}]"
  }
}

# Results
report crossings [expr {$crossings + [llength $unloaded] == $expected && $crossings > 0}] \
  "$crossings VDD_SW-to-VDD crossings of $expected slice outputs ([llength $slices] x [expr {$expected / max(1, [llength $slices])}])"
if {[llength $unloaded]} {
  puts "note: [llength $unloaded] slice outputs reach no cell and cross nothing: $unloaded"
}
set stray_pins [lsort -unique [lmap stray $strays {lindex $stray 0}]]
report clamp_only [expr {[llength $strays] == 0}] \
  "[llength $stray_pins] crossings reach other than their one clamp [lrange $strays 0 4]"
report clamp_cells [expr {[llength $resized] == 0}] \
  "[llength $resized] clamps not of the UPF's cell [lrange $resized 0 3]"
report clamp_enable [expr {[llength $wrong_enable] == 0}] \
  "[llength $wrong_enable] faults [lrange $wrong_enable 0 3]"
report clamp_supply [expr {[llength $wrong_supply] == 0}] \
  "[llength $wrong_supply] supply pins off their net [lrange $wrong_supply 0 3]"

# Exit with 1 on a miss
if {$failures} {
  puts "clamp check: FAIL ($failures failed)"
  exit 1
}
puts "clamp check: PASS"
exit 0
