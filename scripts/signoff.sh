#!/usr/bin/env bash
# rebuilds revision A and revision B on it, signs both off, checks them with the
# project's own checks and writes their views
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
flow=${FLOW:-build/flow}
final=$flow/results/ihp-sg13g2/ubd/eco_fix
revb=$flow/results/ihp-sg13g2/ubd/revb
record=${RECORD:-}
revb_cores=${REVB_CORES:-4}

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

# steps that run side by side, each with its own log
jobs_running=()
background() {
  local name=$1
  shift
  echo "signoff: step $name started (log build/signoff/$name.log)"
  mkdir -p build/signoff
  ( "$@" > "build/signoff/$name.log" 2>&1; echo $? > "build/signoff/$name.status" ) &
  jobs_running+=("$name:$!")
}
join_steps() {
  local entry name
  for entry in "${jobs_running[@]}"; do
    name=${entry%%:*}
    wait "${entry##*:}"
    tail -3 "build/signoff/$name.log"
    if [[ $(cat "build/signoff/$name.status" 2>/dev/null) == 0 ]]; then
      passed=$((passed + 1))
      echo "signoff: step $name passed"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "signoff: step $name FAILED"
    fi
  done
  jobs_running=()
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
  shift 4
  local want
  want=$(echo "$previous_stamp $name $cores" | sha1sum | cut -d' ' -f1)
  local results=$flow/results/ihp-sg13g2/ubd/$variant
  if [[ -z $rebuilt && -f $stamps/$name && $(cat "$stamps/$name") == "$want" && -f $results/6_final.odb && -f $results/6_final.gds ]]; then
    echo "signoff: layout stage $name is up to date (stamp $want)"
  else
    rm -f "$stamps/$name"
    echo "signoff: layout stage $name, make $target FLOW_CORES=$cores"
    rebuilt=1
    make "$target" FLOW_CORES="$cores" "$@" || return 1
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
final_stamp=$previous_stamp

# Revision B's ECO on revision A's final database runs beside revision A's
# sign-off. Its stamp adds the patch, the bench and the ECO scripts.
revb_log=build/signoff/revb-eco.log
mkdir -p build/signoff
if [[ -z ${SKIP_BUILD:-} ]]; then
  previous_stamp=$(echo "$final_stamp $(content_hash eco rtl tb design.json model)" | sha1sum | cut -d' ' -f1)
  layout_stage revb "$revb_cores" revb revb-eco REVB_CORES="$revb_cores" REVB_FROM_HOME="$flow" > "$revb_log" 2>&1 &
  revb_job=$!
fi
for file in "$final/6_final.odb" "$final/6_final.gds" "$final/6_final.v"; do
  [[ -f $file ]] || { echo "signoff: $file is missing"; exit 1; }
done

# revision A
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

step views make check-views

# revision B
if [[ -n ${revb_job:-} ]]; then
  if ! wait "$revb_job"; then
    tail -30 "$revb_log"
    echo "signoff: revision B's ECO stopped (log $revb_log)"
    exit 1
  fi
  grep '^signoff: layout stage' "$revb_log"
fi
for file in "$revb/6_final.odb" "$revb/6_final.gds" "$revb/6_final.v"; do
  [[ -f $file ]] || { echo "signoff: $file is missing"; exit 1; }
done
background signoff-revb signoff run signoff/ubd_revb.toml -D flow="$flow" -j "$threads" ${record:+--record} \
  --out build/signoff/ubd_revb
step placement-revb openroad -python -exit scripts/check_placement.py "$revb/6_final.odb"
step clock-leaves-revb openroad -python -exit scripts/check_clock_leaves.py "$revb/6_final.odb" --near-limit 8
step topmetal2-revb "${PYTHON_EXE:-python3}" scripts/check_topmetal2.py "$revb/6_final.gds"
step scan-shift-revb bash scripts/scan_shift.sh "$revb/6_final.v" build/netsim/scan_shift_revb
step reset-xcheck-revb bash scripts/reset_xcheck.sh "$revb/6_final.v" build/netsim/reset_xcheck_revb
join_steps

# revision B at tolerance 0 against revision A's RTL, every port in every
# cycle of the bench; the apb run reads back the tolerance that it writes
background trace-revb make trace BUILD_A=rtl BUILD_B="$revb/6_final.v" TRACE_IGNORE="scan_out apb_prdata"

# release runs, which compare the recorded figures
if [[ ${RELEASE:-1} != 0 ]]; then
  background release signoff run signoff/ubd.toml -D flow="$flow" -j "$threads" --release --out build/signoff/ubd-release
  background release-revb signoff run signoff/ubd_revb.toml -D flow="$flow" -j "$threads" --release \
    --out build/signoff/ubd_revb-release
fi
step views-revb make check-views VIEWS_LEVEL=ubd_revb VIEWS_RESULTS="$revb" VIEWS_SIGNOFF=build/signoff/ubd_revb
join_steps

if ((failed)); then
  echo "signoff: failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
((failed == 0))
