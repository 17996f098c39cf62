#!/usr/bin/env bash
# each proof of eco/tracker_equiv.sby must fail on a tracker broken where it looks
set -uo pipefail
cd "$(dirname "$0")/.."

copy=${1:-build/revb}
work=$copy/equiv-rejects
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

reject() {
  local name=$1 task=$2 edit=$3
  local folder=$work/$name
  mkdir -p "$folder"
  sed 's/^module ubd_tracker$/module ubd_revision_a_tracker/' rtl/ubd_tracker.sv > "$folder/revision_a_tracker.sv"
  cp rtl/ubd_pkg.sv eco/tracker_equiv.sv eco/tracker_equiv.sby eco/clock_gate_model.sv "$folder/"
  sed "$edit" "$copy/rtl/ubd_tracker.sv" > "$folder/ubd_tracker.sv"
  if cmp -s "$copy/rtl/ubd_tracker.sv" "$folder/ubd_tracker.sv"; then
    echo "$name: could not break the tracker"
    failed=$((failed + 1))
    return
  fi
  local started=$SECONDS
  (cd "$folder" && sby -f tracker_equiv.sby "$task" > sby.log 2>&1)
  if grep -q "DONE (FAIL" "$folder/sby.log"; then
    grep -m 1 "failed assertion" "$folder/sby.log"
    echo "$name: $task fails as expected, $((SECONDS - started)) s"
    passed=$((passed + 1))
  else
    tail -5 "$folder/sby.log"
    echo "$name: $task did not fail"
    failed=$((failed + 1))
  fi
}

# tolerance 0 against revision A
reject skip-on-time equiv "s/ & (alloc_lag != 2'd0);/;/"
reject end-one-late equiv "s/alloc_end + 17'(alloc_lag))/alloc_end + 17'(alloc_lag) + 17'd1)/"

# lag test at every tolerance
reject no-guard-bit lag "s/^  assign next_upper = .*/  assign next_upper = (time_upper[13:0] ^ ~opening_upper[13:0]) == {time_upper[12:0] | ~opening_upper[12:0], 1'b0};/"
reject reach-one-short lag "s/(lag <= threshold)/(lag < threshold)/"
reject tolerance-in-burst lag "s/^  assign threshold = .*/  assign threshold = late_tolerance;/"

echo "equivalence rejects: $passed failed as expected, $failed did not"
((failed == 0))
