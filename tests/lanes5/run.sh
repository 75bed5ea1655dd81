#!/bin/sh
# Build and run the testbench with five data lanes
set -e
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/lanes5}
mkdir -p "$build"

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD --top-module htv_lanes5_tb -Itb \
    $files model/sram/*.sv model/cells/*.sv tests/lanes5/htv_lanes5_tb.sv \
    --Mdir "$build/obj" > "$build/build.log" 2>&1; then
  grep -A4 "%Error" "$build/build.log" | head -40
  exit 1
fi

"$build/obj/Vhtv_lanes5_tb" +period_ns=1.25 > "$build/run.log"
grep -v "^- " "$build/run.log"
grep -v "^- " "$build/run.log" | tail -n 1 | grep -qx "BENCH PASS"
