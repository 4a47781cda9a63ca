# Layout picture

set build $::env(BUILD_DIR)
set stage $::env(STAGE)
set platform $::env(PLATFORM_DIR)

# Read the DEF
# The router's own database cannot be read here, so the picture comes from
# the DEF that every stage writes.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}
read_def $build/$stage.def

# Hide the supply straps and pins
# They would cover the cells in a picture of the whole block.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# Draw
# A picture for the documents is drawn without fillers and at most
# PICTURE_SIZE pixels along its longer side, which keeps the file small;
# otherwise at 0.1 um a pixel.
file mkdir $build/reports
if {[info exists ::env(PICTURE_SIZE)]} {
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set die [$block getDieArea]
  set width $::env(PICTURE_SIZE)
  if {[$die dy] > [$die dx]} {
    set width [expr {round($width * double([$die dx]) / [$die dy])}]
  }
  save_image -width $width $build/reports/$stage.png
} else {
  save_image -resolution 0.1 $build/reports/$stage.png
}
puts "picture in $build/reports/$stage.png"
