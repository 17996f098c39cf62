#!/usr/bin/env bash
# the register handshake with skewed clears: no repeated transfer, no hung bus, and a waiting read ends with
# apb_pslverr, for a reset of either side near a clock edge (RTL folder, default rtl)
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=$(realpath -m "${1:-rtl}")
work=$(realpath -m "${2:-build/verif/handshake_reset}")
corners=(report reverse nets random1 random2)

for tool in python3 iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "handshake_reset: FAIL: $tool is not on PATH"
    exit 1
  fi
done

rm -rf "$work"
mkdir -p "$work"
failed=0
for corner in "${corners[@]}"; do
  dir=$work/$corner
  if ! python3 tests/handshake_reset/skew.py "$rtl" "$dir" "$corner" > "$dir.log" 2>&1; then
    cat "$dir.log"
    echo "handshake_reset: FAIL: $corner: the skewed copies could not be made"
    failed=1
    continue
  fi
  if ! iverilog -g2012 -I "$dir" -s handshake_tb -o "$dir/sim.vvp" \
      "$dir"/ubd_sync.sv "$dir"/ubd_reset_sync.sv "$dir"/ubd_clock_gate.sv "$dir"/ubd_apb.sv \
      "$dir"/ubd_cdc_handshake.sv tests/handshake_reset/handshake_tb.sv >> "$dir.log" 2>&1; then
    cat "$dir.log"
    echo "handshake_reset: FAIL: $corner: compile failed"
    failed=1
    continue
  fi
  timeout 1800 vvp -n "$dir/sim.vvp" >> "$dir.log" 2>&1
  code=$?
  grep "^handshake_reset: " "$dir.log"
  done_line=$(grep "^handshake_reset: $corner: done, " "$dir.log")
  if ((code != 0)) || [[ -z $done_line ]]; then
    tail -5 "$dir.log"
    echo "handshake_reset: FAIL: $corner: the simulation stopped (exit $code)"
    failed=1
  elif [[ $done_line != *", 0 failed" ]]; then
    failed=1
  fi
done

if ((failed)); then
  echo "handshake_reset: FAIL"
  exit 1
fi
echo "handshake_reset: PASS, ${#corners[@]} corners"
