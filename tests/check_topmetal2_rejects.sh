#!/usr/bin/env bash
# check_topmetal2.py must pass a layout with TopMetal1 only and reject one with a TopMetal2 shape.
set -euo pipefail
cd "$(dirname "$0")/.."

python=${PYTHON_EXE:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat > "$work/make.py" <<'PYTHON'
import sys

import klayout.db as db

for name, layer in (("clean", 126), ("topmetal2", 134)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ubd_top")
    top.shapes(layout.layer(layer, 0)).insert(db.Box(0, 0, 10000, 2000))
    layout.write(f"{sys.argv[1]}/{name}.gds")
PYTHON

"$python" "$work/make.py" "$work"

passed=0
failed=0
if "$python" scripts/check_topmetal2.py "$work/clean.gds"; then
  passed=$((passed + 1))
else
  echo "check_topmetal2 rejected a layout without TopMetal2"
  failed=$((failed + 1))
fi
if "$python" scripts/check_topmetal2.py "$work/topmetal2.gds"; then
  echo "check_topmetal2 passed a layout with a TopMetal2 shape"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi

echo "$passed passed, $failed failed"
((failed == 0))
