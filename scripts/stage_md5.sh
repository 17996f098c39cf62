#!/usr/bin/env bash
# MD5 sums of each layout stage's netlist, DEF and database, and of the syntheses, for a release record
set -u
build=${1:-build}
res=$build/flow/results/ihp-sg13g2/ubd
rc=0

sum() { md5sum "$1" | cut -d' ' -f1; }

# the DEF's date lines are the only ones that differ between two runs of the same input
defsum() { grep -v -E '^(#.*)?[[:space:]]*DATE\b|^# *Date|^#.*[Cc]reated' "$1" | md5sum | cut -d' ' -f1; }

printf '%-22s %-34s %-34s %s\n' stage netlist def_without_date odb
for st in base repair fix revb; do
  d=$res/$st
  for f in 6_final.v 6_final.def 6_final.odb; do
    if [ ! -s "$d/$f" ]; then echo "error: $d/$f missing" >&2; rc=1; fi
  done
  [ -s "$d/6_final.v" ] && [ -s "$d/6_final.def" ] && [ -s "$d/6_final.odb" ] || continue
  printf '%-22s %-34s %-34s %s\n' "$st" "$(sum "$d/6_final.v")" "$(defsum "$d/6_final.def")" "$(sum "$d/6_final.odb")"
done

printf '\n%-22s %s\n' synthesis netlist
for s in flow flow-revb-synth; do
  f=$build/$s/results/ihp-sg13g2/ubd/base/1_2_yosys.v
  if [ ! -s "$f" ]; then echo "error: $f missing" >&2; rc=1; continue; fi
  printf '%-22s %s\n' "$s" "$(sum "$f")"
done
exit $rc
