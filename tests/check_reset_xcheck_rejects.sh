#!/usr/bin/env bash
# reset_xcheck.sh must reject a netlist whose control output comes from a register without reset
set -uo pipefail
cd "$(dirname "$0")/.."

source_netlist=$(realpath -m "${1:-build/flow/results/ihp-sg13g2/ubd/eco_fix/6_final.v}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if ! python3 tests/netlist/break_netlist.py unreset-output "$source_netlist" "$work/unreset.v" > "$work/change.txt"; then
  echo "could not make the netlist without reset"
  echo "0 passed, 1 failed"
  exit 1
fi
cat "$work/change.txt"
port=$(sed -n 's/.*, it drives \(.*\)$/\1/p' "$work/change.txt")

if bash scripts/reset_xcheck.sh "$work/unreset.v" "$work/sim" > "$work/check.log" 2>&1; then
  cat "$work/check.log"
  echo "reset_xcheck passed a netlist with $port driven from a register without reset"
  echo "0 passed, 1 failed"
  exit 1
fi
if ! grep -F "reset_xcheck: FAIL: X or Z after reset on" "$work/check.log" | grep -w -F "$port"; then
  cat "$work/check.log"
  echo "reset_xcheck failed, but not for X on $port"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
