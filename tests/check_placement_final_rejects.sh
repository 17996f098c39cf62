#!/usr/bin/env bash
# check_placement.py must reject a routed database with the ONU table macro moved off its site.
set -euo pipefail
cd "$(dirname "$0")/.."

routed=${1:-build/flow/results/ihp-sg13g2/ubd/eco_fix/6_final.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat > "$work/move.py" <<'PYTHON'
import sys

import odb

db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()
macro = block.findInst("u_onu_table.u_macro")
status = macro.getPlacementStatus()
x, y = macro.getLocation()
macro.setPlacementStatus("PLACED")
macro.setLocation(x + 20 * block.getDbUnitsPerMicron(), y)
macro.setPlacementStatus(status)
odb.write_db(db, sys.argv[2])
print(f"moved {macro.getName()} 20 um east")
PYTHON

openroad -python -exit "$work/move.py" "$routed" "$work/moved.odb"
if openroad -python -exit scripts/check_placement.py "$work/moved.odb" > "$work/check.log" 2>&1; then
  cat "$work/check.log"
  echo "check_placement passed a routed database with a macro off its site"
  echo "0 passed, 1 failed"
  exit 1
fi
grep "FAIL: u_onu_table at" "$work/check.log"
echo "1 passed, 0 failed"
