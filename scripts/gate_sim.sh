#!/bin/bash
# Gate-level simulation of both levels: gate_sim.sh NAME BENCH [EXTRA_FILES...]
# STAGE picks the netlists (6_final by default), SIM_TIMEOUT the limit in seconds.
set -u
name=$1
bench=$2
shift 2
stage=${STAGE:-6_final}
out=${CHECK_OUT:-build/checks}/$name
kit=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell
top_netlist=${TOP_NETLIST:-build/morlaix/$stage.v}
slice_netlist=${SLICE_NETLIST:-build/morlaix_slice/$stage.v}
sram_model=${SRAM_MODEL:-tb/fakeregfile_128x64.v}
mkdir -p "$out"

# Check the inputs
for file in "$top_netlist" "$slice_netlist" "$sram_model" "$bench" "$@"; do
  if [ ! -r "$file" ]; then
    echo "$name: FAIL (missing input $file)"
    exit 1
  fi
done
echo "$name: netlists $top_netlist and $slice_netlist"

# Model the LVT and SLVT cells
python3 scripts/sim_cells.py "$kit" "$out/sim_cells.v" "$top_netlist" "$slice_netlist" || {
  echo "$name: FAIL (cell models)"
  exit 1
}

# Find the slice outputs and clamp enables
python3 scripts/slice_forces.py "$top_netlist" "$slice_netlist" "$out/slice_forces.svh" || {
  echo "$name: FAIL (slice outputs not found)"
  exit 1
}

# List the sources
{
  echo "+incdir+$out"
  for model in "$kit"/asap7sc7p5t_*.v; do echo "-v $model"; done
  echo "-v $out/sim_cells.v"
  echo "$sram_model"
  echo "$slice_netlist"
  echo "$top_netlist"
  for file in "$@"; do echo "$file"; done
  echo "$bench"
} > "$out/files.f"

# Run the simulator
top=$(basename "$bench" .sv)
echo "$name: simulating $top, log in $out/sim.log"
timeout "${SIM_TIMEOUT:-3600}" tools/simulate.sh "$top" "$out/files.f" ${SIM_ARGS:-} > "$out/sim.log" 2>&1
status=$?
grep -a -E "^(error|chain|[a-z_]+ sim|[a-z_ -]+: )" "$out/sim.log" | head -80
if [ $status -eq 124 ]; then
  echo "$name: FAIL (time-out after ${SIM_TIMEOUT:-3600} s)"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q ": PASS" "$out/sim.log" || grep -q "^error" "$out/sim.log"; then
  tail -5 "$out/sim.log"
  echo "$name: FAIL (simulator exit $status, errors or no PASS line)"
  exit 1
fi
echo "$name: PASS"
