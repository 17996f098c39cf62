#!/usr/bin/env bash
# scan_shift.sh must reject a chain cut by swapped scan data and a register that ignores scan_en
set -uo pipefail
cd "$(dirname "$0")/.."

source_netlist=$(realpath -m "${1:-build/flow/results/ihp-sg13g2/ubd/eco_fix/6_final.v}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

expect_reject() {
  local change=$1 chain=$2 reason=$3
  local broken="$work/$change.v"
  if ! python3 tests/netlist/break_netlist.py "$change" "$source_netlist" "$broken" --chain "$chain"; then
    echo "could not make the $change netlist"
    failed=$((failed + 1))
    return
  fi
  if bash scripts/scan_shift.sh "$broken" "$work/$change" > "$work/$change.log" 2>&1; then
    cat "$work/$change.log"
    echo "scan_shift passed a netlist with $change on chain $chain"
    failed=$((failed + 1))
  elif grep -F "scan_shift: FAIL:" "$work/$change.log" | grep -F "$reason"; then
    passed=$((passed + 1))
  else
    cat "$work/$change.log"
    echo "scan_shift failed on $change, but not with '$reason'"
    failed=$((failed + 1))
  fi
}

expect_reject swap-scan-data 3 "scan registers on no chain"
expect_reject tie-scan-enable 7 "chains 7 do not shift"

echo "$passed passed, $failed failed"
((failed == 0))
