#!/usr/bin/env bash
# breakdown.py must pass a level's tables and reject copies that lack their busiest instances or hold a cell it cannot classify
set -uo pipefail
cd "$(dirname "$0")/.."

tables=${1:-build/breakdown/a1}
report=${2:-/var/cache/rel11-build/signoff/ubd_reva1/report.json}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

copy() {
  mkdir -p "$work/$1"
  cp "$tables/pins.tsv" "$tables/clock_pins.tsv" "$tables/power.log" "$work/$1/"
}

if python3 scripts/breakdown/breakdown.py "$tables" --signoff "$report" > "$work/clean.log" 2>&1; then
  passed=$((passed + 1))
else
  cat "$work/clean.log"
  echo "breakdown.py rejected the level's own tables"
  failed=$((failed + 1))
fi

# the instance of most power, a clock tree buffer of under 0.1% of the total, so that only the count can miss it
copy short
busiest=$(awk -F'\t' 'NR > 1 && $6 > most { most = $6; name = $1 } END { print name }' "$tables/instances.tsv")
awk -F'\t' -v name="$busiest" '$1 != name' "$tables/instances.tsv" > "$work/short/instances.tsv"
if python3 scripts/breakdown/breakdown.py "$work/short" --signoff "$report" > "$work/short.log" 2>&1; then
  cat "$work/short.log"
  echo "breakdown.py passed the tables without $busiest"
  failed=$((failed + 1))
elif grep "FAIL: the instance table has .* rows, the database .* instances" "$work/short.log"; then
  passed=$((passed + 1))
else
  cat "$work/short.log"
  echo "breakdown.py failed the tables without $busiest, but not on the count"
  failed=$((failed + 1))
fi

# the ten instances of most power, together about 0.7 mW
copy light
head -1 "$tables/instances.tsv" > "$work/light/instances.tsv"
tail -n +2 "$tables/instances.tsv" | sort -t "$(printf '\t')" -k6,6gr | tail -n +11 >> "$work/light/instances.tsv"
if python3 scripts/breakdown/breakdown.py "$work/light" --signoff "$report" > "$work/light.log" 2>&1; then
  cat "$work/light.log"
  echo "breakdown.py passed the tables without their ten busiest instances"
  failed=$((failed + 1))
elif grep "FAIL: power differs from sign-off's power_mw" "$work/light.log"; then
  passed=$((passed + 1))
else
  cat "$work/light.log"
  echo "breakdown.py failed the tables without their ten busiest instances, but not on the total"
  failed=$((failed + 1))
fi

# a buffer named by no step of the flow
copy stranger
cp "$tables/instances.tsv" "$work/stranger/instances.tsv"
printf 'stranger1\tsg13g2_buf_1\t0.0\t0.0\t0.0\t0.0\t5.4432\t5.4432\t0\n' >> "$work/stranger/instances.tsv"
if python3 scripts/breakdown/breakdown.py "$work/stranger" --signoff "$report" > "$work/stranger.log" 2>&1; then
  cat "$work/stranger.log"
  echo "breakdown.py passed a buffer of no known origin"
  failed=$((failed + 1))
elif grep "FAIL: stranger1 (sg13g2_buf_1): a buffer of no known origin" "$work/stranger.log"; then
  passed=$((passed + 1))
else
  cat "$work/stranger.log"
  echo "breakdown.py failed the stranger, but not as unclassified"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
((failed == 0))
