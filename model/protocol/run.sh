#!/bin/bash
# Model-checks the tracker and cache protocol with Rumur (apt package rumur).
# Usage: model/protocol/run.sh [run ...], from the repository root.
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../../build/model}
threads=${THREADS:-8}
mkdir -p "$build"

command -v rumur > /dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }

# check NAME MODEL EXPECT "CONSTANT=VALUE ..." [rumur options]
# EXPECT is pass, or the start of the error that the run must report.
check() {
  local name=$1 model=$2 expect=$3 settings=$4
  shift 4
  if [ -n "$only" ] && ! grep -qw "$name" <<< "$only"; then
    return
  fi
  cp "$here/$model.m" "$build/$name.m"
  for setting in $settings; do
    local key=${setting%%=*} value=${setting#*=}
    grep -q "^  $key: " "$build/$name.m" || { echo "$name: no constant $key"; failed=1; return; }
    sed -i -E "s/^(  $key: )[^;]*;/\1$value;/" "$build/$name.m"
  done
  rumur --quiet --threads "$threads" "$@" "$build/$name.m" --output "$build/$name.c" \
    && gcc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
    || { echo "$name: build failed"; failed=1; return; }

  local start=$SECONDS
  timeout 600 "$build/$name" > "$build/$name.log" 2>&1
  local status=$? seconds=$((SECONDS - start))
  local counts=$(grep -E "^\s+[0-9]+ states, [0-9]+ rules fired" "$build/$name.log" | tail -1 | sed -E 's/^\s+//; s/ in [0-9]+s\.//')
  local found=$(grep -A 2 "error trace for the error" "$build/$name.log" | sed -n 3p | sed -E 's/^\s+//')
  [ -z "$found" ] && found=$(grep -m 1 -E '^\s+cover ".*" not hit' "$build/$name.log" | sed -E 's/^\s+//')
  [ $status -eq 124 ] && found="timeout"

  local verdict
  if [ "$expect" = pass ]; then
    [ $status -eq 0 ] && verdict=ok || verdict=FAIL
  else
    [ $status -ne 0 ] && [ $status -ne 124 ] && grep -qF "$expect" <<< "$found" && verdict=ok || verdict=FAIL
  fi
  [ $verdict = ok ] || failed=1
  printf '%-4s %-30s %-16s %6ds  %s\n' "$verdict" "$name" "$model" "$seconds" "${counts:-no count}"
  [ -n "$found" ] && printf '     %s\n' "$found"
}

only=${*:-}
failed=0
budget="BLOCK_BUDGET=3 ENABLE_BUDGET=2"

# message model with every fix
check messages tracker_messages pass ""
check messages_drain tracker_messages pass "$budget" --deadlock-detection stuck
check messages_returns tracker_messages pass \
  "BLOCK_BUDGET=2 ENABLE_BUDGET=1 TRUNCATION=false DUPLICATES=1 STRAYS=1 CHECK_LANDING=false" \
  --deadlock-detection stuck
check messages_resets tracker_messages pass "$budget FRAGMENTS=true CORE_RESET=true" --deadlock-detection stuck
check messages_deep tracker_messages pass "LEVELS=3 $budget" --deadlock-detection stuck
check messages_deep_unbounded tracker_messages pass "LEVELS=3"

# message model, each fix removed
check dr1_parent_ready tracker_messages deadlock "$budget FIX_PARENT_READY=false" --deadlock-detection stuck
check dr3_victim_invalid tracker_messages "Assertion failed" "$budget FIX_VICTIM_INVALID=false" --deadlock-detection stuck
check dr4_release_hit tracker_messages "Assertion failed" "$budget FIX_RELEASE_HIT=false" --deadlock-detection stuck
check dr6_reject_drain tracker_messages "Assertion failed" "$budget FIX_REJECT_DRAIN=false" --deadlock-detection stuck
check dr8_config_lock tracker_messages "Assertion failed" "$budget FIX_CONFIG_LOCK=false" --deadlock-detection stuck
check case1_disabled_first tracker_messages deadlock "$budget FIX_DISABLED_FIRST=false" --deadlock-detection stuck
check case3_skip_rejected tracker_messages "Assertion failed" "$budget FIX_SKIP_REJECTED=false" --deadlock-detection stuck
check case4_idle_drained tracker_messages "Assertion failed" "$budget FIX_IDLE_DRAINED=false" --deadlock-detection stuck
check case5_truncate_wait tracker_messages "Assertion failed" "$budget FIX_TRUNCATE_WAIT=false" --deadlock-detection stuck
check duplicate_landing tracker_messages "Assertion failed" "$budget DUPLICATES=1" --deadlock-detection stuck

# pipeline model with every fix, A0 and B0
check pipeline_a0 cache_pipeline pass "SLOTS=3"
check pipeline_b0 cache_pipeline pass "SLOTS=3 B0=true"
check pipeline_a0_three_lanes cache_pipeline pass "LANES=3"
check pipeline_b0_three_lanes cache_pipeline pass "LANES=3 B0=true COVER_AGED_GRANT=true"
check pipeline_a0_drain cache_pipeline pass "LOOKUP_BUDGET=4"
check pipeline_b0_drain cache_pipeline pass "LOOKUP_BUDGET=4 B0=true"
check pipeline_b0_three_lanes_drain cache_pipeline pass "LANES=3 LOOKUP_BUDGET=4 B0=true COVER_AGED_GRANT=true"
check pipeline_refetch cache_pipeline pass "LOOKUP_BUDGET=4 REJECT_REFETCH=true"

# pipeline model, each fix removed
check dr3_pipeline cache_pipeline "Assertion failed" "FIX_VICTIM_INVALID=false"
check dr4_pipeline cache_pipeline "Assertion failed" "FIX_RELEASE_HIT=false"
check case2_fill_stall cache_pipeline "invariant" "B0=true FIX_FILL_STALL=false"
check case2_fill_stall_a0 cache_pipeline pass "FIX_FILL_STALL=false"
check hit_guard cache_pipeline "Assertion failed" "FIX_HIT_GUARD=false READ_HIGH_CYCLE=false"
check hit_guard_read_high cache_pipeline pass "FIX_HIT_GUARD=false"
check hit_guard_b0 cache_pipeline pass "B0=true FIX_HIT_GUARD=false READ_HIGH_CYCLE=false"
check reject_fail cache_pipeline "Assertion failed" "FIX_REJECT_FAIL=false"
check one_broadcast cache_pipeline deadlock "LOOKUP_BUDGET=4 FIX_ONE_BROADCAST=false"

# pipeline model, grant checks on a faulty fill and an unreached cover.
# One thread keeps the search breadth-first, so the shortest trace and its
# message come first.
check fill_ask_after_grant cache_pipeline "fill granted twice for one row" "ASK_AFTER_GRANT=true" --threads 1
check fill_ask_after_last_row cache_pipeline "fill written outside its write cycle" \
  "ROWS=1 ASK_AFTER_GRANT=true" --threads 1
check aged_grant_two_lanes cache_pipeline "not hit" "LOOKUP_BUDGET=4 B0=true COVER_AGED_GRANT=true"

[ $failed -eq 0 ] && echo "model checks passed" || echo "model checks FAILED"
exit $failed
