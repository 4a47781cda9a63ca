#!/bin/bash
# Equivalence of a layout netlist
set -euo pipefail

# Arguments: DESIGN NETLIST CLOCKS "LIBERTY" "RTL" ["BLACKBOXES"]
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real build folder with its inputs one folder below.
design=$1
netlist=$2
clocks=$3
libs=$(for lib in $4; do realpath "$lib"; done)
rtl=$5
boxes=${6:-}
work=$(realpath "build/$design")/equivalence
rm -rf "$work"
mkdir -p "$work/in"

# Reference from the RTL
echo "equivalence: reference of $design"
gatesyn ref --top "$design" \
  $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) \
  $(for box in $boxes; do printf -- '--blackbox %s ' "$box"; done) \
  --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl

# Netlist without the scan outputs
# The RTL ties the scan outputs low and layout chains them, so they are taken
# off both sides, and the job holds scan_en at 0.
echo "equivalence: netlist $netlist"
perl -0pe 's/,\s*scan_out\s*\)/)/; s/\(\s*scan_out\s*,/(/; s/\boutput(\s+\[[^\]]*\])?\s+scan_out;/wire$1 scan_out;/' \
  "$netlist" > "$work/in/net.v"
cp -r "build/$design/stages" "$work/in/stages"

# Job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$design'"
  echo "verilog_design2_top: '$design'"
  echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(echo $clocks | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  echo "constants: {scan_en: 0}"
  # With two clocks the guard against pulses and races between them must be
  # off, so crossings are not checked here.
  if [ $(echo $clocks | wc -w) -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "hints: ['in/stages']"
  echo "budget_wall_s: 1800"
  echo "threads: 4"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Prove
echo "equivalence: proving in $work"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equivalence: $design PASS" ;;
  1) echo "equivalence: $design FAIL, not equivalent" ;;
  2) echo "equivalence: $design FAIL, no answer" ;;
  *) echo "equivalence: $design FAIL, the checker could not run (exit $status)" ;;
esac
exit $status
