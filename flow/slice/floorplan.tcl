# Slice floorplan

source $::env(FLOW_DIR)/common.tcl

read_physical
read_timing
read_verilog $build/1_synth.v
link_design $design
read_constraints

# Measure the netlist
# Flops are counted at the area of their scan twin (SDFHx1 0.36 um2 against
# DFFHQNx1 0.29 um2), because they are swapped before placement.
set cell_area 0.0
set macro_area 0.0
set flops 0
set cells 0
set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / $unit / $unit}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size the core
# The core holds cells, taps (about 1% of the cell area) and the five SRAMs at
# 53% utilization.
set utilization 0.53
set tap_share 0.01
set core_area [expr {($cell_area * (1 + $tap_share) + $macro_area) / $utilization}]

# Shape the slice for the top
# The top is a 2:1 die, eight slices and seven 12 um channels wide with 5 um
# margins, so W = 8 w + 94 and H = W / 2. Seven slices stand along the north
# edge and slice 7 at the east end below the 50 um keep-out, with 4 um between
# them and a 15 um band under it, so H = h + 69. Together h = 4 w - 22 for the
# slice's die, which with a 1.08 um margin round the core sets the core's
# width from its area.
set margin 1.08
set row_height 0.270
set site_width 0.054
set a 4.0
set b [expr {-22.0 + $a * 2 * $margin - 2 * $margin}]
set c [expr {-$core_area}]
set core_width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
puts [format "netlist: %d cells (%d flops), %.1f um2 of cells at scan size, %.1f um2 of SRAM" \
  $cells $flops $cell_area $macro_area]
puts [format "core: %.1f um2 at %.0f%% utilization, %.3f x %.3f um" \
  $core_area [expr {$utilization * 100}] $core_width $core_height]

# Die with a margin for the pins
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_layers

# Place the SRAM column
# The five SRAMs stand in one column flush with the east edge of the core, in
# R0, so that their pins (all on the left edge, M4) face the logic. The pointer
# SRAM takes the middle, since its read data feeds the next read address of
# the walk, and the descriptor SRAMs stand two above and two below it.
set srams [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $sram_master"] {get_full_name $cell}]]
if {[llength $srams] != 5} {
  error "expected 5 SRAMs, found [llength $srams]"
}
set pointer [lsearch -all -inline $srams *pointer*]
set descriptors [lsearch -all -inline -not $srams *pointer*]
set column [list [lindex $descriptors 0] [lindex $descriptors 1] $pointer \
  [lindex $descriptors 2] [lindex $descriptors 3]]

set sram_width 8.360
set sram_height 33.600
set sram_gap 2.160
set column_height [expr {5 * $sram_height + 4 * $sram_gap}]
if {$column_height > $core_height} {
  error "the SRAM column ($column_height um) is taller than the core ($core_height um)"
}
set column_x [expr {$margin + $core_width - $sram_width}]
set column_y [expr {$margin + floor(($core_height - $column_height) / 2 / $row_height) * $row_height}]
set y $column_y
foreach name [lreverse $column] {
  place_macro -macro_name $name -location [list $column_x $y] -orientation R0
  puts [format "SRAM %s at (%.3f, %.3f) R0" $name $column_x $y]
  set y [expr {$y + $sram_height + $sram_gap}]
}

# Keep cells out of the column
# The gaps between the SRAMs are too short for rows with taps, so the whole
# column is closed to cells. Rows stop 1 um short of it for pin access.
set halo 1.0
create_blockage -region [list $column_x $column_y \
  [expr {$margin + $core_width}] [expr {$column_y + $column_height}]]

# Reserve room for hold buffers
# Every SRAM input needs about five hold buffers next to its pin. A strip of
# 5 um west of the column is held at 30% density, which leaves about 110 um2
# beside each SRAM against the 42 um2 that 144 inputs with five BUFx2 need.
# The strip stops 0.5 um short of the row ends, where the endcaps stand.
set strip 5.0
set strip_x [expr {$column_x - $halo - 0.5}]
create_blockage -region [list [expr {$strip_x - $strip}] $column_y \
  $strip_x [expr {$column_y + $column_height}]] -max_density 30

# Insert taps
# Rows shorter than 14 um get no taps, so such rows are cut.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# Place pins by interface
source $::env(FLOW_DIR)/slice/pins.tcl

# Report
report_design_area
save_stage 2_1_floorplan
