#!/usr/bin/env bash
set -uo pipefail

if (($# < 1 || $# > 2)); then
  echo "usage: scripts/scan_shift.sh NETLIST [WORK_DIR]"
  echo "scan_shift: FAIL: no netlist given"
  exit 2
fi
netlist=$(realpath -m "$1")
cd "$(dirname "$0")/.."
work=$(realpath -m "${2:-build/netsim/scan_shift}")

if ! command -v python3 > /dev/null; then
  echo "scan_shift: FAIL: python3 is not on PATH"
  exit 1
fi
python3 scripts/netsim/simulate.py scan_shift "$netlist" "$work"
