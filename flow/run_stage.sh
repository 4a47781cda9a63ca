#!/bin/bash
# Flow stage runner
set -euo pipefail

# Arguments: FOLDER STAGE "OUTPUTS" "INPUTS" COMMAND...
folder=$1
stage=$2
outputs=$3
inputs=$4
shift 4

mkdir -p "$folder/logs"
stamp="$folder/$stage.inputs.sha256"

# Hash inputs by content
# Later sessions get the build folder back with a fresh checkout, so the
# stage goes by what its inputs and command line hold, not by their times.
hash=$( {
  printf '%s\n' "$*"
  for input in $inputs; do
    if [ ! -f "$input" ]; then
      echo "stage $stage: input $input is missing" >&2
      exit 1
    fi
    printf '%s ' "$input"
    sha256sum < "$input"
  done
} | sha256sum | cut -d' ' -f1 )

# Skip an unchanged stage
complete=1
for output in $outputs; do
  [ -f "$output" ] || complete=0
done
if [ $complete = 1 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage $stage: inputs unchanged, skipped"
  exit 0
fi

# Run the stage
echo "stage $stage: running, log in $folder/logs/$stage.log"
rm -f "$stamp"
start=$(date +%s)
if ! "$@" > "$folder/logs/$stage.log" 2>&1; then
  tail -n 30 "$folder/logs/$stage.log"
  echo "stage $stage: failed"
  exit 1
fi
for output in $outputs; do
  if [ ! -f "$output" ]; then
    echo "stage $stage: $output was not written"
    exit 1
  fi
done
echo "$hash" > "$stamp"
echo "stage $stage: done in $(( $(date +%s) - start )) s"
