#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
flow=${FLOW:-build/flow}
record=${RECORD:-}
revb_cores=${REVB_CORES:-4}
results=$flow/results/ihp-sg13g2/ubd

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

# Layout, each stage with a pinned thread count, since the routers' results
# repeat exactly only with the same count. A stage is skipped when its stamp
# shows that it was built from the same content of its inputs (files and tool
# versions); any other stage and every later one is built again.
final_cores=${FINAL_CORES:-8}
repair_cores=${REPAIR_CORES:-8}
stamps=$flow/stamps
layout_inputs=(rtl constraints flow signoff/ubd.toml signoff/ubd.limits.toml)

content_hash() {
  { git ls-files -z -- "$@" | xargs -0 sha1sum
    openroad -version 2>&1 | head -1
    yosys -V 2>&1 | head -1
    signoff --version 2>&1 | head -1
  } | sha1sum | cut -d' ' -f1
}

previous_stamp=$(content_hash "${layout_inputs[@]}")
rebuilt=
layout_stage() {
  local name=$1 cores=$2 variant=$3 target=$4
  shift 4
  local want
  want=$(echo "$previous_stamp $name $cores" | sha1sum | cut -d' ' -f1)
  local folder=$results/$variant
  if [[ -z $rebuilt && -f $stamps/$name && $(cat "$stamps/$name") == "$want" && -f $folder/6_final.odb && -f $folder/6_final.gds ]]; then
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

need_files() {
  local file
  for file in "$1/6_final.odb" "$1/6_final.gds" "$1/6_final.v"; do
    [[ -f $file ]] || { echo "signoff: $file is missing"; return 1; }
  done
}

# Revision B's copy, whose synthesis and cut netlists the ECO reads, and the
# frozen design (release 1.1's RTL of A1 and B1 with release 2.0's function
# mends), which each level's netlist trace compares against. Sign-off's
# equivalence check already compares each netlist with its own RTL.
mkdir -p build/signoff
make --no-print-directory revb reference-frozen > build/signoff/references.log 2>&1 || {
  tail -20 build/signoff/references.log; echo "signoff: revision B's copy or the frozen design failed"; exit 1; }

if [[ -z ${SKIP_BUILD:-} ]]; then
  ( make --no-print-directory -j2 revb-synth revb-cuts -o revb REVB_CORES="$revb_cores" \
      > build/signoff/prep-eco.log 2>&1; echo $? > build/signoff/prep-eco.status ) &
  prep_job=$!
  layout_stage final "$final_cores" base final || { echo "signoff: the flow stopped"; exit 1; }
  layout_stage repair "$repair_cores" repair repair || { echo "signoff: the post-route repair stopped"; exit 1; }
  layout_stage fix "$repair_cores" fix fix || { echo "signoff: the last repair round stopped"; exit 1; }
  wait "$prep_job"
  [[ $(cat build/signoff/prep-eco.status) == 0 ]] || {
    tail -20 build/signoff/prep-eco.log; echo "signoff: revision B's synthesis or cut netlists failed"; exit 1; }
  previous_stamp=$(echo "$previous_stamp $(content_hash eco rtl tb design.json model)" | sha1sum | cut -d' ' -f1)
  layout_stage revb "$revb_cores" revb revb-eco -o revb -o revb-synth -o revb-cuts \
    REVB_CORES="$revb_cores" REVB_FROM_HOME="$flow" REVB_FROM_STAGE=fix || { echo "signoff: revision B's ECO stopped"; exit 1; }
fi
need_files "$results/fix" || exit 1
need_files "$results/revb" || exit 1

# Each sign-off run holds about 10 GB near its end, so the second starts only
# when 12 GB are free, or after 30 minutes of waiting.
wait_memory() {
  local waited=0
  while (( $(awk '/^MemAvailable/ {print int($2 / 1048576)}' /proc/meminfo) < 12 && waited < 1800 )); do
    sleep 30
    waited=$((waited + 30))
  done
}

# level NAME CONFIG LEAVES REFERENCE DESIGN VARIANT: sign-off, release run, own checks, verdict loop,
# views, abstract and netlist trace of one level; each step's log and status in build/signoff
level() {
  local name=$1 config=$2 leaves=$3 reference=$4 design=$5 variant=$6
  local folder=$results/$variant
  local out=build/signoff/$(basename "$config" .toml)
  local options=(-D flow="$flow" -D stage=fix)
  run() {
    local step=$1
    shift
    echo "$step" >> build/signoff/steps
    "$@" > "build/signoff/$step.log" 2>&1
    echo $? > "build/signoff/$step.status"
  }
  wait_memory
  run "signoff-$name" signoff run "$config" "${options[@]}" -j "$threads" ${record:+--record} --out "$out" &
  local signoff_job=$!
  run "trace-$name" make trace BUILD_A="$reference" DESIGN_A="$design" BUILD_B="$folder/6_final.v" \
    DESIGN_B="$design" TRACE_IGNORE=scan_out TRACE_WORK="build/verif/trace-$name" &
  local trace_job=$!
  run "placement-$name" openroad -python -exit scripts/check_placement.py "$folder/6_final.odb"
  run "clock-leaves-$name" openroad -python -exit scripts/check_clock_leaves.py "$folder/6_final.odb" --near-limit "$leaves"
  run "topmetal2-$name" "${PYTHON_EXE:-python3}" scripts/check_topmetal2.py "$folder/6_final.gds"
  run "scan-shift-$name" bash scripts/scan_shift.sh "$folder/6_final.v" "build/netsim/scan_shift_$name"
  run "reset-xcheck-$name" bash scripts/reset_xcheck.sh "$folder/6_final.v" "build/netsim/reset_xcheck_$name"
  wait "$signoff_job"
  run "tracker-$name" bash -c 'spef=('"$out"'/parasitics/slow_*.spef)
    [[ -f ${spef[0]} ]] || { echo "no slow-corner parasitics of the sign-off run"; exit 1; }
    UBD_DB='"$folder/6_final.odb"' UBD_SPEF=${spef[0]} openroad -no_splash -threads 2 -exit scripts/revb_reserve.tcl'
  if [[ ${RELEASE:-1} != 0 ]]; then
    wait_memory
    run "release-$name" signoff run "$config" "${options[@]}" -j "$threads" --release --out "$out-release"
  fi
  run "views-$name" make check-views VIEWS_LEVEL="$(basename "$config" .toml)" VIEWS_RESULTS="$folder" VIEWS_SIGNOFF="$out"
  run "abstract-$name" make compare-abstract ABSTRACT="build/views/$(basename "$config" .toml)/ubd_top.lef"
  wait "$trace_job"
}

rm -f build/signoff/steps
level a2 signoff/ubd.toml 6 build/frozen/a1/rtl build/frozen/a1/design.json fix > build/signoff/chain-a2.log 2>&1 &
a2_chain=$!
level b2 signoff/ubd_revb.toml 8 build/frozen/b1/rtl build/frozen/b1/design.json revb > build/signoff/chain-b2.log 2>&1 &
b2_chain=$!

# each own check seen to fail on a broken copy of A2
final=$results/fix
step placement-rejects bash tests/check_placement_final_rejects.sh "$final/6_final.odb"
step clock-leaves-rejects bash tests/check_clock_leaves_rejects.sh "$final/6_final.odb"
step scan-shift-rejects bash tests/check_scan_shift_rejects.sh "$final/6_final.v"
step reset-xcheck-rejects bash tests/check_reset_xcheck_rejects.sh "$final/6_final.v"

wait "$a2_chain" "$b2_chain"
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
done < <(cat build/signoff/steps 2>/dev/null)
for name in a2 b2; do
  grep -q "^signoff-$name$" build/signoff/steps 2>/dev/null || { failed=$((failed + 1)); failures+=("$name-chain"); }
done

if ((failed)); then
  echo "signoff: failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
((failed == 0))
