#!/bin/sh
# Unit test of the B0 bank arbiter, on the patched copy that make b0-rtl writes
set -e

rtl=${B0_RTL:-build/b0/rtl}
build=${UNIT_BUILD:-build/unit_b0}
tests=${*:-"priority fourth reset banks random"}

mkdir -p "$build"
verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module b0_arbiter_tb -Mdir "$build/obj" -o b0_arbiter_tb \
  "$rtl/htv_pkg.sv" "$rtl/htv_bank_arbiter.sv" tests/unit/b0/b0_arbiter_tb.sv > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

failed=0
for test in $tests; do
  for seed in 1 2 3; do
    "$build/obj/b0_arbiter_tb" +test=$test +seed=$seed > "$build/$test.$seed.log" 2>&1 || true
    if grep -q "^BENCH PASS" "$build/$test.$seed.log"; then
      echo "pass  $test seed $seed"
    else
      echo "FAIL  $test seed $seed (log $build/$test.$seed.log)"
      grep -m 5 "ERROR\|BENCH FAIL" "$build/$test.$seed.log" || tail -5 "$build/$test.$seed.log"
      failed=1
    fi
  done
done
exit $failed
