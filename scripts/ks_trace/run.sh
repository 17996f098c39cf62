#!/usr/bin/env bash
# usage: scripts/ks_trace/run.sh RTL_FOLDER WORK [cut_case.py options]
# builds the bench on RTL_FOLDER with the monitors bound in, and prints the
# scheduler's and the XOR stage's cycle lines of one cut-frame case
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "$1" && pwd)
work=$2
shift 2
mkdir -p "$work"
work=$(cd "$work" && pwd)

kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
srams=("$kit"/RM_IHPSG13_1P_256x64_c2_bm_bist.v "$kit"/RM_IHPSG13_1P_64x64_c2_bm_bist.v
       "$kit"/RM_IHPSG13_2P_512x32_c2_bm_bist.v "$kit"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
       "$kit"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
mapfile -t files < <(python3 -c "
import json, sys
for name in json.load(open('$root/design.json'))['files']:
    print('$rtl/' + name.split('/')[-1])")

python3 "$root/scripts/trace/cells.py" "$work/cells.sv" "${files[@]}"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe \
  --prefix Vbench --top-module ubd_tb -o bench --x-initial unique --x-assign unique -I"$rtl" \
  "$work/cells.sv" "${srams[@]}" "${files[@]}" "$root/tb/ubd_tb.sv" "$root/scripts/ks_trace/ks_monitor.sv" > "$work/build.log" 2>&1
make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1

python3 "$root/scripts/ks_trace/cut_case.py" --out "$work/tests/cases" "$@"
cd "$work"
"$work/obj/bench" +test=cut +seed=1 +period_ns=8.037
