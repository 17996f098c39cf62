#!/usr/bin/env bash
# check_placement.py must reject a placed database with a macro turned by 90 degrees.
set -euo pipefail
cd "$(dirname "$0")/.."

placed=${1:-build/flow/results/ihp-sg13g2/ubd/base/3_3_place_gp.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat > "$work/turn.py" <<'PYTHON'
import sys

import odb

db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()
macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
status = macro.getPlacementStatus()
macro.setPlacementStatus("PLACED")
macro.setOrient("R90")
macro.setPlacementStatus(status)
odb.write_db(db, sys.argv[2])
print(f"turned {macro.getName()} to R90")
PYTHON

openroad -python -exit "$work/turn.py" "$placed" "$work/turned.odb"
if openroad -python -exit scripts/check_placement.py "$work/turned.odb" > "$work/check.log" 2>&1; then
  cat "$work/check.log"
  echo "check_placement passed a macro turned by 90 degrees"
  echo "0 passed, 1 failed"
  exit 1
fi
grep "FAIL: no macro turned by 90 degrees" "$work/check.log"
echo "1 passed, 0 failed"
