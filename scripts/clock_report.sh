#!/bin/bash
# Usage: scripts/clock_report.sh [database]
# CLOCK_REPORT_DB, CLOCK_REPORT_SPEF (with {corner} for slow or fast, or {CORNER} for SS or FF,
# for one file a corner) and
# CLOCK_REPORT_ENV (a file of further settings) are read from the environment.
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
if [ -n "${CLOCK_REPORT_ENV:-}" ]; then
  set -a
  source "$CLOCK_REPORT_ENV"
  set +a
fi
for name in CLOCK_REPORT_SDC_FUNC CLOCK_REPORT_SDC_SHIFT CLOCK_REPORT_SPEF; do
  if [ -n "${!name:-}" ]; then
    export "$name=$(realpath -m "${!name}")"
  fi
done
database=${1:-${CLOCK_REPORT_DB:-build/flow/results/asap7/are_slice/base/6_final.odb}}
export CLOCK_REPORT_DB=$(realpath -m "$database")
work=$root/build/clock_report/$(basename "$CLOCK_REPORT_DB" .odb)${CLOCK_REPORT_TAG:+_$CLOCK_REPORT_TAG}
rm -rf "$work"
mkdir -p "$work"

# one session a mode, with the flow's corners and wire settings
for mode in func shift; do
  CLOCK_REPORT_MODE=$mode CLOCK_REPORT_ROWS=$work/$mode.rows \
    env TMPDIR=/tmp make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" \
    WORK_HOME="$work" NUM_CORES=2 run RUN_SCRIPT="$root/scripts/clock_report.tcl" \
    RUN_LOG_NAME_STEM=clock_report_$mode > "$work/$mode.log" 2>&1
  grep '^clock report' "$work/$mode.log"
done

# table and verdict
reasons=()
table=$(printf 'section\tmode\tcorner\tfigure\tlimit\tstatus\n')
for mode in func shift; do
  rows=$work/$mode.rows
  if [ ! -f "$rows" ] || ! grep -q "^complete	$mode$" "$rows"; then
    reasons+=("the $mode session did not finish (see $work/$mode.log)")
    continue
  fi
  table+=$'\n'$(grep '^row	' "$rows" | cut -f2-)
  while IFS= read -r reason; do
    reasons+=("$reason")
  done < <(grep '^fail	' "$rows" | cut -f2-)
done
for section in "clock slew.*	func	slow" "clock slew.*	func	fast" "clock slew.*	shift	slow" \
  "clock slew.*	shift	fast" "SLVT share.*left out" "insertion delay clk,"; do
  if ! grep -q "$section" <<< "$table"; then
    reasons+=("no figure for '${section//	/ }'")
  fi
done

echo
echo "clock report on $CLOCK_REPORT_DB"
column -t -s $'\t' <<< "$table"
if [ ${#reasons[@]} -eq 0 ]; then
  echo "CLOCK REPORT PASS"
else
  reason_list=$(printf '%s; ' "${reasons[@]}")
  echo "CLOCK REPORT FAIL ${reason_list%; }"
  exit 1
fi
