#!/bin/bash
# Hand-off file with its release label
set -euo pipefail

# Arguments: SOURCE TARGET LABEL
source=$1
target=$2
label=$3

# Put the label in a comment of the file's own format
# GDS and CSV take no comment that every reader skips, so they are copied
# as they are and the manifest alone carries their label.
case "$target" in
  *.lef|*.sdc|*.upf) comment="# $label" ;;
  *.lib) comment="/* $label */" ;;
  *.v|*.spef) comment="// $label" ;;
  *.gds|*.csv) comment="" ;;
  *) echo "label_view: no comment format for $target" >&2; exit 1 ;;
esac

# Write the labelled copy beside the target, then move it in place
{
  if [ -n "$comment" ]; then
    printf '%s\n' "$comment"
  fi
  cat "$source"
} > "$target.new"
mv "$target.new" "$target"
