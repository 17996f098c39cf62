#!/usr/bin/env bash
set -uo pipefail

if (($# < 1 || $# > 2)); then
  echo "usage: scripts/reset_xcheck.sh NETLIST [WORK_DIR]"
  echo "reset_xcheck: FAIL: no netlist given"
  exit 2
fi
netlist=$(realpath -m "$1")
cd "$(dirname "$0")/.."
work=$(realpath -m "${2:-build/netsim/reset_xcheck}")

if ! command -v python3 > /dev/null; then
  echo "reset_xcheck: FAIL: python3 is not on PATH"
  exit 1
fi
python3 scripts/netsim/simulate.py reset_xcheck "$netlist" "$work"
