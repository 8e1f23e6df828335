#!/bin/bash
# Usage: scripts/clock_corners.sh DATABASE SPEF_DIR
# Clock arrivals at SS, TT and FF, one session a corner, with SPEF_DIR/CORNER.spef. With
# CLOCK_PORT_TARGET ("SS 235.1 FF 158.8") the mean arrival at the stream port registers must lie
# within CLOCK_PORT_TOLERANCE_PS of it.
set -uo pipefail
cd "$(dirname "$0")/.."
if [ $# -ne 2 ]; then
  echo "usage: $0 DATABASE SPEF_DIR"
  exit 2
fi
export CLOCK_CORNERS_DB=$(realpath -m "$1")
export CLOCK_CORNERS_LIB_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
spef_dir=$(realpath -m "$2")
failed=0
for corner in ${CLOCK_CORNERS:-SS TT FF}; do
  log=$(mktemp)
  CLOCK_CORNER=$corner CLOCK_CORNERS_SPEF=$spef_dir/$corner.spef \
    openroad -exit -no_splash -no_init -threads 2 scripts/clock_corners.tcl > "$log" 2>&1
  status=$?
  grep '^clock corners:' "$log"
  if [ $status -ne 0 ] || ! grep -q "^clock corners: $corner ring_clk sinks" "$log"; then
    echo "clock corners: $corner session failed (exit $status)"
    tail -5 "$log"
    failed=1
  fi
  rm -f "$log"
done
if [ $failed -eq 0 ]; then
  echo "CLOCK CORNERS PASS"
else
  echo "CLOCK CORNERS FAIL"
  exit 1
fi
