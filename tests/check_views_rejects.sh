#!/usr/bin/env bash
# check_views.py must pass a level's views and reject a copy whose LEF lost a
# pin and one whose Liberty clock-to-output arc is 5% longer.
# usage: tests/check_views_rejects.sh [VIEWS_FOLDER]   (default build/views/ubd, from make views)
set -euo pipefail
cd "$(dirname "$0")/.."

views=${1:-build/views/ubd}
python=${PYTHON_EXE:-python3}
[[ -f $views/manifest ]] || { echo "no views in $views: run make views first"; exit 1; }
top=$(awk '$1 == "top" { print $2 }' "$views/manifest")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
export TMPDIR=$work

# large views are linked, the broken one is a real copy
copy() {
  mkdir -p "$work/$1"
  for file in "$views"/*; do
    ln -s "$(realpath "$file")" "$work/$1/"
  done
  if [[ -n ${2:-} ]]; then
    rm "$work/$1/$2"
    cp "$views/$2" "$work/$1/$2"
  fi
}

copy good
copy pin "$top.lef"
copy arc "${top}_slow_1p08V_125C.lib"

"$python" - "$work" "$top" <<'PYTHON'
import re
import sys

work, top = sys.argv[1], sys.argv[2]

# one port less in the abstract
path = f"{work}/pin/{top}.lef"
text = open(path).read()
text, count = re.subn(r"\n  PIN m_axis_tvalid\n.*?\n  END m_axis_tvalid", "", text, flags=re.S)
assert count == 1, "m_axis_tvalid not found in the LEF"
open(path, "w").write(text)

# clock to m_axis_tdata[0] 5% slower
path = f"{work}/arc/{top}_slow_1p08V_125C.lib"
text = open(path).read()
start = text.index('pin("m_axis_tdata[0]")')
end = text.index("pin(", start + 1)


def scaled(match):
    values = ",".join(f"{float(value) * 1.05:.5f}" for value in match.group(2).split(","))
    return f'{match.group(1)}values("{values}")'


block = re.sub(r'(cell_(?:rise|fall)\(template_\d+\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)',
               scaled, text[start:end])
assert block != text[start:end], "no clock-to-output table for m_axis_tdata[0]"
open(path, "w").write(text[:start] + block + text[end:])
PYTHON

passed=0
failed=0
reference=$work/block.json

# case FOLDER EXPECTED PATTERN: EXPECTED is pass or fail; a rejection must name PATTERN
case_run() {
  local name=$1 expected=$2 pattern=${3:-}
  local log=$work/$name.log
  if "$python" scripts/check_views.py "$work/$name" --reference "$reference" >"$log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  local met=0
  if [[ $expected == pass ]]; then
    [[ $result == pass ]] && met=1
  elif [[ $result == fail ]] && grep -q -- "^FAIL: $pattern" "$log"; then
    met=1
  fi
  if ((met)); then
    passed=$((passed + 1))
    echo "check_views on $name: $result, as expected"
    grep "^FAIL" "$log" || true
  else
    failed=$((failed + 1))
    echo "check_views on $name: $result, expected $expected"
    cat "$log"
  fi
}

case_run good pass
case_run pin fail "LEF signal pins"
case_run arc fail "clk to m_axis_tdata\[0\], late"

echo "$passed passed, $failed failed"
((failed == 0))
