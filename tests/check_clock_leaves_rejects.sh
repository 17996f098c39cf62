#!/usr/bin/env bash
# check_clock_leaves.py must pass a routed database and reject a copy with one leaf near ubd_tracker at seven sinks
set -uo pipefail
cd "$(dirname "$0")/.."

routed=${1:-build/flow/results/ihp-sg13g2/ubd/eco_fix/6_final.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

if openroad -python -exit scripts/check_clock_leaves.py "$routed" > "$work/clean.log" 2>&1; then
  passed=$((passed + 1))
else
  cat "$work/clean.log"
  echo "check_clock_leaves rejected the routed database"
  failed=$((failed + 1))
fi

if ! openroad -python -exit tests/layout/crowd_leaf.py "$routed" "$work/crowded.odb" > "$work/crowd.log" 2>&1 \
    || [[ ! -f $work/crowded.odb ]]; then
  cat "$work/crowd.log"
  echo "the crowded copy could not be made"
  failed=$((failed + 1))
elif openroad -python -exit scripts/check_clock_leaves.py "$work/crowded.odb" > "$work/crowded.log" 2>&1; then
  cat "$work/crowded.log"
  echo "check_clock_leaves passed a leaf of seven sinks"
  failed=$((failed + 1))
elif grep "FAIL: at most 6 sinks on each leaf near" "$work/crowded.log"; then
  passed=$((passed + 1))
else
  cat "$work/crowded.log"
  echo "check_clock_leaves failed the crowded copy, but not on the six-sink rule"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
((failed == 0))
