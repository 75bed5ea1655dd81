#!/bin/sh
# Builds the cache subsystem testbench and runs every test.
# Usage: tests/unit/cache/run.sh [test ...], from the repository root.
set -e

build=${BUILD:-$(cd "$(dirname "$0")/../../.." && pwd)/build/unit_cache}
rtl=${CACHE_RTL:-rtl}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests=${*:-"cold leaves last_write refill returns cascade clear reset stress stall contend"}

mkdir -p "$build"
verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module cache_tb -Mdir "$build/obj" -o cache_tb \
  "$rtl/htv_pkg.sv" tests/unit/cache/strict_sram.sv \
  "$kit" tests/unit/cache/icg_model.sv "$rtl/htv_clock_gate.sv" \
  "$rtl/htv_cache_bank.sv" "$rtl/htv_bank_arbiter.sv" "$rtl/htv_page_cache.sv" \
  "$rtl/htv_pending_buf.sv" "$rtl/htv_pending_array.sv" "$rtl/htv_fill_engine.sv" \
  "$rtl/htv_miss_tracker.sv" tests/unit/cache/cache_tb.sv > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

failed=0
for test in $tests; do
  for seed in 1 2 3; do
    "$build/obj/cache_tb" +test=$test +seed=$seed > "$build/$test.$seed.log" 2>&1 || true
    if tail -5 "$build/$test.$seed.log" | grep -q "BENCH PASS"; then
      echo "pass  $test seed $seed: $(grep '^test ' "$build/$test.$seed.log")"
    else
      echo "FAIL  $test seed $seed (log $build/$test.$seed.log)"
      grep -m 5 "ERROR\|BENCH FAIL" "$build/$test.$seed.log" || tail -5 "$build/$test.$seed.log"
      failed=1
    fi
  done
done
exit $failed
