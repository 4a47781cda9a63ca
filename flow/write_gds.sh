#!/bin/bash
# GDS of a final layout
set -euo pipefail

# Arguments: DESIGN FOLDER "CELL GDS FILES"
design=$1
folder=$2
cell_gds=$3
platform=$PLATFORM_DIR

# Write a run-time technology file
# The platform's .lyt names its LEFs relative to the DEF's folder, and a
# stream without them loses its vias with only a warning, so a copy with
# absolute paths is written next to the DEF.
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for vt in R L SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
lefs="$lefs $platform/lef/fakeregfile_128x64.lef ${MACRO_LEFS:-}"
entries=""
for lef in $lefs; do
  entries="$entries<lef-files>$(realpath "$lef")</lef-files>"
done
mkdir -p "$folder/gds"
sed -e "s|<lef-files>.*</lef-files>|$entries|" \
  -e "s|<base-path>.*</base-path>|<base-path>$platform/KLayout/</base-path>|" \
  "$platform/KLayout/asap7.lyt" > "$folder/gds/$design.lyt"

# Leave out placement blockages and regions
# The DEF reader draws them on layers that the kit's map does not name, and
# the writer numbers those 31/0 and 32/0, so the GDS would carry the top's
# keep-out and placement regions and the slice's blockages as shapes. The
# database and the DEF keep them. The stream stops if the platform's file no
# longer holds the two options to turn off.
for option in produce-placement-blockages produce-regions; do
  sed -i "s|<$option>true</$option>|<$option>false</$option>|" "$folder/gds/$design.lyt"
  if ! grep -q "<$option>false</$option>" "$folder/gds/$design.lyt"; then
    echo "write_gds: $option is not turned off in $folder/gds/$design.lyt"
    exit 1
  fi
done

# Merge the cells into the DEF
# The SRAM model has no layout, so its empty cell is allowed. Every other
# cell must find its layout in the platform's GDS or a block's own.
echo "streaming $folder/6_final.def to $folder/6_final.gds"
GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz \
  -rd design_name="$design" \
  -rd in_def="$folder/6_final.def" \
  -rd in_files="$cell_gds" \
  -rd seal_file="" \
  -rd out_file="$folder/6_final.gds" \
  -rd tech_file="$folder/gds/$design.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
