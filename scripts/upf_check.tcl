# Power intent check

# Read the settings
# One level a session (slice or top), because a session holds one block.
# STAGE names the database (6_final by default).
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
if {$level ni {slice top}} {
  puts "upf check: FAIL (CHECK_LEVEL is '$level', not slice or top)"
  exit 1
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set upf [expr {[info exists ::env(CHECK_UPF)] ? $::env(CHECK_UPF) : "upf/[expr {$level eq "top" ? "morlaix" : "morlaix_slice"}].upf"}]
set output [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks"}]
file mkdir $output
set failures 0

proc report {name ok detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} { incr failures }
}

# Read one level and its UPF, then write the intent back as the router holds it
proc read_level {design upf written} {
  set database build/$design/$::stage.odb
  foreach file [list $database $upf] {
    if {![file readable $file]} {
      report $design 0 "missing input $file"
      return ""
    }
  }
  puts "reading $database"
  read_db $database
  puts "reading $upf"
  if {[catch {read_upf -file $upf} message]} {
    report $design 0 "read_upf rejected $upf: $message"
    return ""
  }
  if {[catch {write_upf $written} message]} {
    report $design 0 "write_upf failed: $message"
    return ""
  }
  set channel [open $written]
  set text [read $channel]
  close $channel
  return $text
}

# Slice
if {$level eq "slice"} {
  set text [read_level morlaix_slice $upf $output/morlaix_slice.upf]
  if {$text ne ""} {
    report slice_domain [regexp {set_domain_supply_net PD_SLICE -primary_power_net VDD -primary_ground_net VSS} $text] \
      "PD_SLICE on VDD and VSS"
    report slice_states [regexp {add_port_state VDD -state \{ON [0-9.]+\} -state \{OFF off\}} $text] \
      "VDD of the slice has the states ON and OFF"
  }
}

# Top
if {$level eq "top"} {
  set text [read_level morlaix $upf $output/morlaix.upf]
  if {$text ne ""} {
    report top_domains [expr {[regexp {set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS} $text] &&
      [regexp {set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS} $text]}] \
      "PD_TOP on VDD, PD_SW on VDD_SW, both on VSS"
    set strategies [regexp -all {set_isolation iso_slice[0-7] \\\s+-domain \{PD_SW\} \\\s+-elements \{u_slice[0-7]\} \\\s+-applies_to outputs \\\s+-location parent \\\s+-clamp_value 0} $text]
    set powered [regexp -all {\-isolation_power_net \{VDD\}} $text]
    report top_isolation [expr {$strategies == 8 && $powered == 8}] \
      "$strategies of 8 slice strategies at the parent with clamp value 0, $powered on VDD"
    report top_states [expr {[regexp {add_pst_state off -pst morlaix_states -state \{ON OFF GROUND\}} $text] &&
      [regexp {add_pst_state on -pst morlaix_states -state \{ON ON GROUND\}} $text]}] \
      "power states on and off"
    report top_no_switch [expr {![regexp {create_power_switch} $text]}] "no power switch on the die"
  }
}

# Exit with 1 on a miss
if {$failures} {
  puts "upf check $level: FAIL ($failures failed)"
  exit 1
}
puts "upf check $level: PASS"
exit 0
