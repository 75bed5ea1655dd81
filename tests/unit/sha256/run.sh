#!/usr/bin/env bash
# SHA-256 core and lane unit tests, run from the project root
set -euo pipefail

BUILD=${BUILD:-$(cd "$(dirname "$0")/../../.." && pwd)/build/unit_sha}
MODELS="model/cells/ICGx1_ASAP7_75t_L.sv"
RTL="rtl/htv_pkg.sv rtl/htv_clock_gate.sv rtl/htv_sha256_core.sv"

python3 tests/unit/sha256/make_cases.py
sh tests/unit/sha256/sum_equals.sh

for bench in ${*:-core_tb data_lane_tb tree_lane_tb}; do
  case $bench in
    core_tb) files="$RTL" ;;
    data_lane_tb) files="$RTL rtl/htv_data_lane.sv" ;;
    tree_lane_tb) files="$RTL rtl/htv_tree_lane.sv" ;;
  esac
  verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module $bench --Mdir "$BUILD/$bench" \
    $files $MODELS tests/unit/sha256/$bench.sv > "$BUILD/$bench.build.log" 2>&1 \
    || { tail -20 "$BUILD/$bench.build.log"; exit 1; }
  "$BUILD/$bench/V$bench" | tee "$BUILD/$bench.log"
  grep -q "^BENCH PASS" "$BUILD/$bench.log" || { echo "$bench failed"; exit 1; }
done
