#!/bin/sh
# Build and run the aged grant testbench, on the B0 copy or with --a0 on rtl/
# usage: run.sh [--a0] [--lanes N]
set -e
cd "$(dirname "$0")/../.."

design=build/b0/design.json
build=build/aged
lanes=4
while [ $# -gt 0 ]; do
  case "$1" in
    --a0) design=design.json; build=build/aged_a0 ;;
    --lanes) lanes=$2; shift ;;
    *) echo "unknown option $1"; exit 1 ;;
  esac
  shift
done
if [ "$lanes" != 4 ]; then
  build=$build/lanes$lanes
fi
build=${BUILD_DIR:-$build}
if [ ! -f "$design" ]; then
  echo "missing $design (make b0-rtl writes it)"
  exit 1
fi
mkdir -p "$build"

files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-TIMESCALEMOD --top-module htv_aged_tb -GDATA_LANES="$lanes" \
    -Itb $files model/sram/*.sv model/cells/*.sv tests/aged/htv_aged_tb.sv \
    --Mdir "$build/obj" > "$build/build.log" 2>&1; then
  grep -A4 "%Error" "$build/build.log" | head -40
  exit 1
fi

"$build/obj/Vhtv_aged_tb" +period_ns=1.25 > "$build/run.log" 2>&1 || true
grep -v "^- " "$build/run.log"
grep -v "^- " "$build/run.log" | tail -n 1 | grep -qx "BENCH PASS"
