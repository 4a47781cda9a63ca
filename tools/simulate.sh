#!/bin/sh
# Gate-level simulation with poppy: simulate.sh TOP FILE_LIST [PLUSARGS...]
# Four-state, cell timing off, at most four threads.
top=$1
list=$2
shift 2
exec poppy sim -f "$list" --top "$top" -nospecify --timescale 1ns/1ps --threads 4 "$@"
