#!/usr/bin/env bash
# CI flow step: synthesis and placement through global placement, then the gate checks.
set -euo pipefail
cd "$(dirname "$0")/.."

cores=${FLOW_CORES:-8}
variant=${VARIANT:-}
build=build/flow${variant:+-$variant}
placed=$build/results/ihp-sg13g2/ubd/base/3_3_place_gp.odb
config=${SIGNOFF_CONFIG:-signoff/ubd.toml}

# the stage reports are not read here
export SKIP_REPORT_METRICS=1
make -f flow/flow.mk place FLOW_CORES="$cores" VARIANT="$variant"

# every check runs, and any failure fails the step
status=0
for sdc in constraints/ubd_func.sdc constraints/ubd_shift.sdc constraints/ubd_flow.sdc; do
  CHECK_DB=$placed CHECK_SDC=$sdc openroad -no_splash -threads "$cores" -exit scripts/ci_place.tcl || status=1
done

signoff run "$config" --early "$placed" --out build/signoff-early || status=1

openroad -python -exit scripts/check_placement.py "$placed" || status=1

exit $status
