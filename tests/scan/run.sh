#!/bin/bash
# Scan shift simulation of a linnet_htv netlist, with a broken copy that must fail
#   tests/scan/run.sh [--break] [--chains FILE] [NETLIST]
set -u
cd "$(dirname "$0")/../.."
root=$PWD
build=${BUILD_DIR:-$root/build/scan}

modes="real broken"
chains=""
netlist=build/orfs/results/asap7/linnet_htv/base/6_final.v
while [ $# -gt 0 ]; do
  case $1 in
    --break) modes=broken ;;
    --chains) chains=$2; shift ;;
    *) netlist=$1 ;;
  esac
  shift
done
if [ -z "$chains" ] && [ -f "$(dirname "$netlist")/linnet_htv.scan_chains" ]; then
  chains=$(dirname "$netlist")/linnet_htv.scan_chains
fi

fail() {
  echo "$1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -z "$chains" ] || [ -f "$chains" ] || fail "no chain file $chains"
[ -n "$chains" ] || echo "no chain file, so the lengths are checked against the scan flop count only"
mkdir -p "$build/lib"

# Cell models from the Liberty functions of the SS libraries
library=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for lib in "$library"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{L,SL,R}VT_SS_nldm_2*.lib.gz "$library"/asap7sc7p5t_SEQ_{L,SL,R}VT_SS_nldm_220123.lib; do
  [ -f "$lib" ] || fail "missing library $lib"
  unpacked=$build/lib/$(basename "$lib" .gz)
  case $lib in
    *.gz) gunzip -c "$lib" > "$unpacked" ;;
    *) cp "$lib" "$unpacked" ;;
  esac
  reads="$reads read_liberty -ignore_miss_func $unpacked;"
done

# Yosys drops the clock gates, which have no output function, so their model comes from model/cells.
# ABC rewrites the scan flop's next state as a multiplexer on SE. With scan_en held at 1, Verilator
# can then drop the functional logic behind D, which cuts the build time by more than half.
yosys -q -l "$build/cells.log" -p "$reads proc; abc -g AND,OR,XOR,MUX SDFH*; opt_clean; write_verilog -noattr $build/cells.v" \
  > /dev/null ||
  fail "yosys could not build the cell models (see $build/cells.log)"
models="$build/cells.v $(ls "$root"/model/cells/*.sv "$root"/model/sram/*.sv)"

# Build and run one netlist in its own folder, leaving the verdict in run.log
simulate() {
  local work=$1
  local design=$2
  mkdir -p "$work"
  rm -f "$work/run.log"
  python3 tests/scan/scan_netlist.py prepare "$design" ${chains:+--chains "$chains"} --models $models \
    --stubs "$work/stubs.v" --expected "$work/expected.txt" || return 1
  if ! verilator --binary --timing -O2 -j 4 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
      --top-module htv_scan_shift_tb "$design" $models "$work/stubs.v" tests/scan/htv_scan_shift_tb.sv \
      --Mdir "$work/obj" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" > "$work/build.log" 2>&1; then
    grep -A4 "%Error" "$work/build.log" | head -20
    return 1
  fi

  # Random start values stand in for unknowns, which a two-state simulator cannot show.
  "$work/obj/Vhtv_scan_shift_tb" +expected="$work/expected.txt" +verilator+rand+reset+2 +verilator+seed+7 \
    > "$work/run.log" 2>&1
}

if [[ $modes == *real* ]]; then
  echo "== $netlist"
  simulate "$build/real" "$netlist" || fail "could not simulate $netlist"
  grep -v "^- \|^SCAN SHIFT" "$build/real/run.log"
  grep -qx "SCAN SHIFT PASS" "$build/real/run.log" || fail "the netlist failed the shift test"
fi

# Self-test: one scan input moved to another chain must be caught.
echo "== copy with one broken chain"
python3 tests/scan/scan_netlist.py break "$netlist" ${chains:+--chains "$chains"} --output "$build/broken.v" ||
  fail "could not break a chain in $netlist"
simulate "$build/broken" "$build/broken.v" || fail "could not simulate the broken copy"
grep "^chain.*FAIL\|^chain lengths add up to [0-9]*," "$build/broken/run.log" &&
  grep -qx "SCAN SHIFT FAIL" "$build/broken/run.log" || fail "the broken chain was not detected"
echo "the broken chain was detected"
echo "SCAN SHIFT PASS"
