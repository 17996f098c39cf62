#!/usr/bin/env bash
# runs each CI step, counts the results and fails if any step failed
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "ci: step $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED"
  fi
}

step function signoff run signoff/ubd.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff-function
step handshake-reset bash tests/handshake_reset/run.sh
step trace-rejects bash tests/check_trace_rejects.sh
step placement bash scripts/ci_place.sh
step placement-check-rejects bash tests/check_placement_rejects.sh
step topmetal2-check-rejects bash tests/check_topmetal2_rejects.sh
step abstract-compare-rejects bash tests/check_abstract_rejects.sh

if ((failed)); then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
