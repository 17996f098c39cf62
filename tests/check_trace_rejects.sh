#!/usr/bin/env bash
# the trace comparison must report a changed output path, fail when it cannot run, and find an RTL equal to itself
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
work=build/verif/trace-rejects
rm -rf "$work"
mkdir -p "$work"

reference=rtl

passed=0
failed=0

compare() {
  local name=$1
  shift
  python3 scripts/trace/trace.py "$@" --work "$work/$name" --builds "$work/builds" > "$work/$name.log" 2>&1
}

expect() {
  local name=$1 code=$2 verdict=$3
  shift 3
  local started=$SECONDS
  compare "$name" "$@"
  local result=$?
  if ((result == code)) && grep -q "^trace: $verdict" "$work/$name.log"; then
    grep "^trace: $verdict" "$work/$name.log"
    echo "$name: $verdict as expected, $((SECONDS - started)) s"
    passed=$((passed + 1))
  else
    tail -20 "$work/$name.log"
    echo "$name: expected $verdict (exit $code), got exit $result"
    failed=$((failed + 1))
  fi
}

# tdata bit 0 inverted while tvalid is low after a last beat, which the bench does not look at
cp -r "$reference" "$work/rtl-changed"
sed -i 's/^\(  assign m_axis_tdata  = out_data\[0\]\);/\1 ^ {63'"'"'d0, ~out_valid[0] \& out_side[0].last};/' \
  "$work/rtl-changed/ubd_egress.sv"
if diff -q "$reference/ubd_egress.sv" "$work/rtl-changed/ubd_egress.sv" > /dev/null; then
  echo "could not make the changed copy of rtl/"
  failed=$((failed + 1))
else
  expect changed-output 1 DIFFER "$reference" "$work/rtl-changed"
fi

# a build that does not compile, a netlist that does not exist and a run cut short by its time-out
cp -r "$reference" "$work/rtl-broken"
echo "module" >> "$work/rtl-broken/ubd_xor.sv"
expect broken-build 2 ERROR "$reference" "$work/rtl-broken"
expect missing-netlist 2 ERROR "$reference" "$work/no_such_netlist.v"
echo "+test=resets +seed=2" > "$work/one_run.txt"
expect timed-out-run 2 ERROR "$reference" "$reference" --runs "$work/one_run.txt" --limit 0

expect rtl-rtl 0 EQUAL "$reference" "$reference"
if [[ -n $netlist ]]; then
  expect rtl-netlist 0 EQUAL "$reference" "$netlist"
fi

echo "$passed passed, $failed failed"
((failed == 0))
