#!/usr/bin/env bash
# Proof that sum_equals in the package equals x + y == k for every 32-bit x, y and k, run from the
# project root. PACKAGE gives another copy of the package, to see the proof fail.
set -euo pipefail

PACKAGE=${PACKAGE:-rtl/htv_pkg.sv}
yosys -q -p "read_slang $PACKAGE tests/unit/sha256/sum_equals_check.sv --top sum_equals_check; \
  flatten; opt; sat -prove same 1 -verify -show-ports sum_equals_check"
echo "sum_equals proved"
