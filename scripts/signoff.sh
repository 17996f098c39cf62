#!/usr/bin/env bash
# rebuilds revision A, revision B on it, and the fixed revisions A1 and B1 on
# each, signs all four off, checks them with the project's own checks, writes
# their views and traces the fixed netlists
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
# revision A's sign-off runs beside the ECOs of revision B and A1, which are
# on the critical path, so it takes fewer threads
ubd_threads=${UBD_THREADS:-4}
flow=${FLOW:-build/flow}
final=$flow/results/ihp-sg13g2/ubd/eco_fix
record=${RECORD:-}
revb_cores=${REVB_CORES:-4}
reva1_cores=${REVA1_CORES:-4}
revb1_cores=${REVB1_CORES:-4}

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

# The fixed revisions' RTL copies, made once, which their ECOs and sign-offs
# read. The syntheses and cut netlists of the three ECOs depend on RTL alone,
# so they run beside revision A's flow, off the critical path (revision A,
# revision B, B1 and B1's sign-off); each ECO then starts from its start's
# database at once.
mkdir -p build/signoff
rm -f build/signoff/prep-eco.status
fixed=build/cut-eco
make --no-print-directory cut-eco-copies > build/signoff/cut-eco-copies.log 2>&1 || {
  tail -20 build/signoff/cut-eco-copies.log; echo "signoff: the fixed revisions' RTL copies failed"; exit 1; }
if [[ -z ${SKIP_BUILD:-} ]]; then
  echo "signoff: syntheses and cut netlists of the ECOs started (log build/signoff/prep-eco.log)"
  ( make --no-print-directory -j3 revb-synth revb-cuts reva1-synth revb1-synth reva1-cuts revb1-cuts \
      -o cut-eco-copies REVB_CORES="$revb_cores" CUT_CORES="$reva1_cores" > build/signoff/prep-eco.log 2>&1
    echo $? > build/signoff/prep-eco.status ) &
fi

if [[ -z ${SKIP_BUILD:-} ]]; then
  layout_stage final "$final_cores" base final || { echo "signoff: the flow stopped"; exit 1; }
  layout_stage eco "$eco_cores" eco eco || { echo "signoff: the ECO stopped"; exit 1; }
  layout_stage eco_fix "$fix_cores" eco_fix eco-fix || { echo "signoff: the load fix stopped"; exit 1; }
fi
final_stamp=$previous_stamp

# The functional ECOs on revision A's final database run beside revision A's
# sign-off: revision B, then B1 on it as soon as B is written, and A1. Their
# stamps add the patches, the bench and the ECO scripts. Each writes its
# status file when it ends.
mkdir -p build/signoff
rm -f build/signoff/{revb,revb1,reva1}-eco.status
eco_stamp=$(echo "$final_stamp $(content_hash eco rtl tb design.json model)" | sha1sum | cut -d' ' -f1)
eco_job() {
  local name=$1
  shift
  ( "$@" > "build/signoff/$name-eco.log" 2>&1; echo $? > "build/signoff/$name-eco.status" ) &
}
eco_wait() {
  local name=$1
  while [[ ! -f build/signoff/$name-eco.status ]]; do
    sleep 20
  done
  grep '^signoff: layout stage' "build/signoff/$name-eco.log"
  if [[ $(cat "build/signoff/$name-eco.status") != 0 ]]; then
    tail -30 "build/signoff/$name-eco.log"
    echo "signoff: the ECO of $name stopped (log build/signoff/$name-eco.log)"
    return 1
  fi
}
if [[ -z ${SKIP_BUILD:-} ]]; then
  eco_wait prep || exit 1
  previous_stamp=$eco_stamp
  eco_job revb layout_stage revb "$revb_cores" revb revb-eco -o revb -o revb-synth -o revb-cuts \
    REVB_CORES="$revb_cores" REVB_FROM_HOME="$flow"
  eco_job reva1 layout_stage reva1 "$reva1_cores" reva1 reva1-eco -o cut-eco-copies -o reva1-synth -o reva1-cuts \
    CUT_CORES="$reva1_cores" \
    CUT_FROM_HOME="$flow"
  revb1_stage() {
    eco_wait revb > /dev/null || return 1
    previous_stamp=$(cat "$stamps/revb")
    layout_stage revb1 "$revb1_cores" revb1 revb1-eco -o cut-eco-copies -o revb1-synth -o revb1-cuts \
      CUT_CORES="$revb1_cores" \
      CUT_FROM_HOME="$flow"
  }
  eco_job revb1 revb1_stage
else
  # revision B's sign-off reads build/revb/design.json, which its ECO writes
  make --no-print-directory revb > build/signoff/revb-copy.log 2>&1 || {
    tail -20 build/signoff/revb-copy.log; echo "signoff: revision B's RTL copy failed"; exit 1; }
  for name in revb reva1 revb1; do
    echo 0 > "build/signoff/$name-eco.status"
    echo "signoff: layout stage $name not built (SKIP_BUILD)" > "build/signoff/$name-eco.log"
  done
fi

need_files() {
  local file
  for file in "$1/6_final.odb" "$1/6_final.gds" "$1/6_final.v"; do
    [[ -f $file ]] || { echo "signoff: $file is missing"; return 1; }
  done
}
need_files "$final" || exit 1

# Each sign-off run holds about 10 GB near its end. With every chain at once
# (make signoff with SKIP_BUILD=1 of the development levels) the kernel
# stopped one for memory, so a sign-off starts only when 12 GB are free, or
# after 30 minutes of waiting.
wait_memory() {
  local waited=0
  while (( $(awk '/^MemAvailable/ {print int($2 / 1048576)}' /proc/meminfo) < 12 && waited < 1800 )); do
    sleep 30
    waited=$((waited + 30))
  done
}

# chain_step NAME COMMAND...: a step of a level's chain, which runs in the
# background; its name goes to build/signoff/chain_steps and its status beside
# its log
chain_step() {
  local name=$1
  shift
  echo "$name" >> build/signoff/chain_steps
  "$@" > "build/signoff/$name.log" 2>&1
  local code=$?
  echo "$code" > "build/signoff/$name.status"
  return "$code"
}

# level NAME CONFIG LEAVES RELEASE: a level written by an ECO, from the end of
# its ECO to its views. RELEASE is none, after (the release run once sign-off
# has passed) or beside (both at once, on the critical path of revision B1).
level() {
  local name=$1 config=$2 leaves=$3 release=$4
  local results=$flow/results/ihp-sg13g2/ubd/$name
  local options=(-D flow="$flow")
  if [[ $release != none ]]; then
    options+=(-D fixed="$fixed/$name")
  fi
  chain_step "$name-ready" bash -c "$(declare -f eco_wait need_files); eco_wait $name && need_files $results" || return 1
  wait_memory
  chain_step "signoff-$name" signoff run "$config" "${options[@]}" -j "$threads" \
    ${record:+$([[ $release != none ]] && echo --record)} --out "build/signoff/$(basename "$config" .toml)" &
  local signoff_job=$!
  local release_job=
  if [[ $release == beside && ${RELEASE:-1} != 0 ]]; then
    wait_memory
    chain_step "release-$name" signoff run "$config" "${options[@]}" -j "$threads" --release \
      --out "build/signoff/$(basename "$config" .toml)-release" &
    release_job=$!
  fi
  local trace_job=
  if [[ $release != none ]]; then
    chain_step "trace-$name" make trace BUILD_A="$fixed/$name/rtl" DESIGN_A="$fixed/$name/design.json" \
      BUILD_B="$results/6_final.v" DESIGN_B="$fixed/$name/design.json" TRACE_IGNORE=scan_out \
      TRACE_WORK="build/verif/trace-$name" &
    trace_job=$!
  fi
  chain_step "placement-$name" openroad -python -exit scripts/check_placement.py "$results/6_final.odb"
  chain_step "clock-leaves-$name" openroad -python -exit scripts/check_clock_leaves.py "$results/6_final.odb" \
    --near-limit "$leaves"
  chain_step "topmetal2-$name" "${PYTHON_EXE:-python3}" scripts/check_topmetal2.py "$results/6_final.gds"
  chain_step "scan-shift-$name" bash scripts/scan_shift.sh "$results/6_final.v" "build/netsim/scan_shift_$name"
  chain_step "reset-xcheck-$name" bash scripts/reset_xcheck.sh "$results/6_final.v" "build/netsim/reset_xcheck_$name"
  wait "$signoff_job"
  # the tracker's verdict loop on the level, with sign-off's slow-corner parasitics
  chain_step "tracker-$name" bash -c 'spef=(build/signoff/'"$(basename "$config" .toml)"'/parasitics/slow_*.spef)
    [[ -f ${spef[0]} ]] || { echo "no slow-corner parasitics of the sign-off run"; exit 1; }
    UBD_DB='"$results/6_final.odb"' UBD_SPEF=${spef[0]} openroad -no_splash -threads 2 -exit scripts/revb_reserve.tcl'
  if [[ $release == after && ${RELEASE:-1} != 0 ]]; then
    wait_memory
    chain_step "release-$name" signoff run "$config" "${options[@]}" -j "$threads" --release \
      --out "build/signoff/$(basename "$config" .toml)-release"
  fi
  chain_step "views-$name" make check-views VIEWS_LEVEL="$(basename "$config" .toml)" VIEWS_RESULTS="$results" \
    VIEWS_SIGNOFF="build/signoff/$(basename "$config" .toml)"
  [[ -n $release_job ]] && wait "$release_job"
  [[ -n $trace_job ]] && wait "$trace_job"
  return 0
}

# The levels from ECOs run as chains beside revision A's sign-off. Revision B
# opens on the same rows as revision A and has no release run; revision B1
# ends the critical path, so its release run goes beside its sign-off.
rm -f build/signoff/chain_steps
level revb signoff/ubd_revb.toml 8 none > build/signoff/chain-revb.log 2>&1 &
revb_chain=$!
level reva1 signoff/ubd_reva1.toml 6 after > build/signoff/chain-reva1.log 2>&1 &
reva1_chain=$!
level revb1 signoff/ubd_revb1.toml 8 beside > build/signoff/chain-revb1.log 2>&1 &
revb1_chain=$!

# Revision A. Release 1.0's RTL fails the bench runs that hold the cut-frame
# cases, so its sign-off ends open on the rows of signoff/pending, and its
# figures stay those that release 1.0 recorded.
background signoff signoff run signoff/ubd.toml -D flow="$flow" -j "$ubd_threads" --out build/signoff/ubd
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
join_steps
step views make check-views

# the chains' steps, counted as steps of this run
wait "$revb_chain" "$reva1_chain" "$revb1_chain"
while read -r name; do
  tail -3 "build/signoff/$name.log"
  if [[ $(cat "build/signoff/$name.status" 2>/dev/null) == 0 ]]; then
    passed=$((passed + 1))
    echo "signoff: step $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: step $name FAILED"
  fi
done < <(cat build/signoff/chain_steps 2>/dev/null)
for name in revb reva1 revb1; do
  grep -q "^$name-ready$" build/signoff/chain_steps 2>/dev/null || { failed=$((failed + 1)); failures+=("$name-chain"); }
done

if ((failed)); then
  echo "signoff: failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
((failed == 0))
