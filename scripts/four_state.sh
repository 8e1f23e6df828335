#!/bin/bash
# Icarus four-state run: no control output of are_slice may be unknown after the power-up resets.
# With --bad the resets are left out, and the run must then report unknown outputs.
# FOUR_STATE_RTL names another RTL folder, such as the ECO's patched copy.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/four_state
mkdir -p "$out"
command -v iverilog >/dev/null || { echo "four_state: iverilog not found"; exit 1; }

plusargs=""
expect="FOUR-STATE PASS"
if [ "${1:-}" = "--bad" ]; then
  plusargs="+no_reset"
  expect="FOUR-STATE FAIL"
fi

rtl=${FOUR_STATE_RTL:-rtl}
iverilog -g2012 -o "$out/sim" -s four_state_tb tb/four_state_tb.v tb/cells/ICGx1_ASAP7_75t_L.v \
  tb/fakeregfile_128x64.v "$rtl"/*.v
vvp -n "$out/sim" $plusargs | tee "$out/run${1:-}.log"

grep -q "^$expect" "$out/run${1:-}.log" || { echo "four_state: expected '$expect'"; exit 1; }
