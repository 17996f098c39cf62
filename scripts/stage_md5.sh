#!/usr/bin/env bash
# MD5 sums of every layout stage's results, for a release record, so that a
# later rerun of make signoff can be compared stage by stage.
#
# Usage: scripts/stage_md5.sh [BUILD]   (default build)
#
# For each stage folder under BUILD/flow/results/ihp-sg13g2/ubd it prints the
# MD5 of the netlist 6_final.v, of the DEF 6_final.def with its date lines
# left out (the only lines that differ between two runs of the same input),
# and of the database 6_final.odb. The ECO's intermediate variants
# (reva1_eco, revb1_eco) keep only a database, which is summed alone. The
# synthesized netlists of revision A and of the ECOs' resynthesis are summed
# too. A stage whose folder or files are missing is an error: the script
# exits 1 after printing every line it could.
set -u
build=${1:-build}
res=$build/flow/results/ihp-sg13g2/ubd
rc=0

sum() { md5sum "$1" | cut -d' ' -f1; }

# The DEF's date line reads "# ... DATE ..." or "DATE ..." depending on the
# writer; both are removed.
defsum() { grep -v -E '^(#.*)?[[:space:]]*DATE\b|^# *Date|^#.*[Cc]reated' "$1" | md5sum | cut -d' ' -f1; }

printf '%-22s %-34s %-34s %s\n' stage netlist def_without_date odb
for st in base eco eco_fix revb reva1 revb1; do
  d=$res/$st
  for f in 6_final.v 6_final.def 6_final.odb; do
    if [ ! -s "$d/$f" ]; then echo "error: $d/$f missing" >&2; rc=1; fi
  done
  [ -s "$d/6_final.v" ] && [ -s "$d/6_final.def" ] && [ -s "$d/6_final.odb" ] || continue
  printf '%-22s %-34s %-34s %s\n' "$st" "$(sum "$d/6_final.v")" "$(defsum "$d/6_final.def")" "$(sum "$d/6_final.odb")"
done
for st in reva1_eco revb1_eco; do
  d=$res/$st
  if [ ! -s "$d/6_final.odb" ]; then echo "error: $d/6_final.odb missing" >&2; rc=1; continue; fi
  printf '%-22s %-34s %-34s %s\n' "$st" - - "$(sum "$d/6_final.odb")"
done
printf '\n%-22s %s\n' synthesis netlist
for s in flow flow-revb-synth flow-reva1-synth flow-revb1-synth; do
  f=$build/$s/results/ihp-sg13g2/ubd/base/1_2_yosys.v
  if [ ! -s "$f" ]; then echo "error: $f missing" >&2; rc=1; continue; fi
  printf '%-22s %s\n' "$s" "$(sum "$f")"
done
exit $rc
