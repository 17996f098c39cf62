#!/bin/sh
# scripts/breakdown/run.sh LEVEL OUT [--placed ODB ACTIVITY]
set -eu
usage="usage: $0 LEVEL OUT [--placed ODB ACTIVITY]"
[ $# -eq 2 ] || [ $# -eq 5 ] || { echo "$usage" >&2; exit 2; }
root=$(cd "$(dirname "$0")/../.." && pwd)
absolute() { echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"; }

level=$(cd "$1" && pwd)
mkdir -p "$2"
out=$(cd "$2" && pwd)
export UBD_LEVEL="$level" UBD_WORK="$out"
set -- "${3:-}" "${4:-}" "${5:-}"

# A placed database has no sign-off figures of its own, so its totals are held
# against the same run's report_power and the database's cell outlines only.
reference="--signoff $level/report.json"
if [ "$1" = "--placed" ]; then
  export UBD_PLACED=1 UBD_ODB="$(absolute "$2")" UBD_ACTIVITY="$(absolute "$3")"
  reference=""
elif [ -n "$1" ]; then
  echo "$usage" >&2
  exit 2
fi

if ! openroad -no_splash -threads 4 -exit "$root/scripts/breakdown/power.tcl" > "$out/power.log" 2>&1; then
  tail -20 "$out/power.log" >&2
  echo "breakdown: power.tcl failed, log in $out/power.log" >&2
  exit 1
fi
python3 "$root/scripts/breakdown/breakdown.py" "$out" $reference --out "$out/breakdown.txt"
