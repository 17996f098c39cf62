#!/usr/bin/env bash
# rebuilds the routed level, runs signoff and the project's own layout checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
flow=${FLOW:-build/flow}
final=$flow/results/ihp-sg13g2/ubd/eco_fix
record=${RECORD:-}

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "signoff: step $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "signoff: step $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: step $name FAILED"
  fi
}

# Layout, each stage with the thread count of the signed-off run r6: the
# routers' results repeat exactly only with the same count. A stage is skipped
# when its stamp shows that it was built from the same content of its inputs
# (files and tool versions), so a later commit that changes none of them
# reuses the database; any other stage and every later one is built again.
final_cores=${FINAL_CORES:-7}
eco_cores=${ECO_CORES:-14}
fix_cores=${FIX_CORES:-8}
stamps=$flow/stamps
layout_inputs=(rtl constraints flow signoff/ubd.toml signoff/ubd.limits.toml)

content_hash() {
  { git ls-files -z -- "$@" | xargs -0 sha1sum
    openroad -version 2>&1 | head -1
    yosys -V 2>&1 | head -1
    signoff --version 2>&1 | head -1
  } | sha1sum | cut -d' ' -f1
}

# layout_stage NAME CORES VARIANT TARGET: runs make TARGET unless the stamp matches
previous_stamp=$(content_hash "${layout_inputs[@]}")
rebuilt=
layout_stage() {
  local name=$1 cores=$2 variant=$3 target=$4
  local want
  want=$(echo "$previous_stamp $name $cores" | sha1sum | cut -d' ' -f1)
  local results=$flow/results/ihp-sg13g2/ubd/$variant
  if [[ -z $rebuilt && -f $stamps/$name && $(cat "$stamps/$name") == "$want" && -f $results/6_final.odb && -f $results/6_final.gds ]]; then
    echo "signoff: layout stage $name is up to date (stamp $want)"
  else
    rm -f "$stamps/$name"
    echo "signoff: layout stage $name, make $target FLOW_CORES=$cores"
    rebuilt=1
    make "$target" FLOW_CORES="$cores" || return 1
    mkdir -p "$stamps"
    echo "$want" > "$stamps/$name"
  fi
  previous_stamp=$want
}

if [[ -z ${SKIP_BUILD:-} ]]; then
  layout_stage final "$final_cores" base final || { echo "signoff: the flow stopped"; exit 1; }
  layout_stage eco "$eco_cores" eco eco || { echo "signoff: the ECO stopped"; exit 1; }
  layout_stage eco_fix "$fix_cores" eco_fix eco-fix || { echo "signoff: the load fix stopped"; exit 1; }
fi
for file in "$final/6_final.odb" "$final/6_final.gds" "$final/6_final.v"; do
  [[ -f $file ]] || { echo "signoff: $file is missing"; exit 1; }
done

step signoff signoff run signoff/ubd.toml -D flow="$flow" -j "$threads" ${record:+--record} --out build/signoff/ubd
step placement openroad -python -exit scripts/check_placement.py "$final/6_final.odb"
step clock-leaves openroad -python -exit scripts/check_clock_leaves.py "$final/6_final.odb"
step topmetal2 "${PYTHON_EXE:-python3}" scripts/check_topmetal2.py "$final/6_final.gds"
step scan-shift bash scripts/scan_shift.sh "$final/6_final.v"
step reset-xcheck bash scripts/reset_xcheck.sh "$final/6_final.v"

# each own check seen to fail on a broken copy
step placement-rejects bash tests/check_placement_final_rejects.sh "$final/6_final.odb"
step clock-leaves-rejects bash tests/check_clock_leaves_rejects.sh "$final/6_final.odb"
step scan-shift-rejects bash tests/check_scan_shift_rejects.sh "$final/6_final.v"
step reset-xcheck-rejects bash tests/check_reset_xcheck_rejects.sh "$final/6_final.v"

if ((failed)); then
  echo "signoff: failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
((failed == 0))
