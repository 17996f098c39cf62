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

# layout
if [[ -z ${SKIP_BUILD:-} ]]; then
  make final FLOW_CORES="$threads" || { echo "signoff: the flow stopped"; exit 1; }
  make eco FLOW_CORES="$threads" || { echo "signoff: the ECO stopped"; exit 1; }
  make eco-fix FLOW_CORES="$threads" || { echo "signoff: the load fix stopped"; exit 1; }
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
