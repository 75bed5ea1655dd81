#!/bin/sh
# Four-state simulation of linnet_htv after reset (Icarus Verilog)
set -e
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/xcheck}
mkdir -p "$build"

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
iverilog -g2012 -o "$build/xcheck.vvp" -s htv_xcheck_tb $files model/sram/*.sv model/cells/*.sv \
  tests/xcheck/htv_xcheck_tb.sv 2> "$build/iverilog.log"

vvp -n "$build/xcheck.vvp" > "$build/xcheck.log"
grep -v '\$finish called' "$build/xcheck.log"
grep -qx "XCHECK PASS" "$build/xcheck.log"

# without resets the flops stay unknown, and the check must say so
vvp -n "$build/xcheck.vvp" +no_reset > "$build/no_reset.log"
if ! grep -q "XCHECK FAIL" "$build/no_reset.log"; then
  echo "the check did not see the unknown outputs of an unreset design"
  exit 1
fi
echo "without resets the check fails as it should"
