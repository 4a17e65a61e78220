#!/bin/sh
# Time one slice build at slow_1p08V_125C, func mode, and hold the run against its sign-off.
# usage: run.sh BUILD COMMIT OUT
set -e
build=$1
commit=$2
out=$3
mkdir -p "$out"

git show "$commit:constraints/hdm_slice_func.sdc" > "$out/hdm_slice_func.sdc"
GAIN_BUILD=$build GAIN_SDC=$out/hdm_slice_func.sdc GAIN_OUT=$out \
    openroad -no_splash -exit -threads 2 "$(dirname "$0")/time_slice.tcl" > "$out/time_slice.log" 2>&1

python3 "$(dirname "$0")/check_repro.py" "$out/endpoints.tsv" \
    "$build/signoff/hdm_slice/timing/func/slow_1p08V_125C/sta.tsv" --path "$out/lane0_sum.rpt"
