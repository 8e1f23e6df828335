#!/bin/bash
# Checks of every landing. Each step passes or fails on its own, and the run fails if any failed.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== $name: FAILED"
  fi
}

cases_current() {
  python3 model/gen_cases.py >/dev/null && git diff --exit-code --stat -- tests/cases
}

signoff_function() {
  signoff run signoff/are_slice.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
}

# the 1250 grade's level: its lock, design file and the bench at the standard period
signoff_function_1250() {
  signoff run signoff/are_slice_1250.toml --only lock,design,bench -j 8 --out build/signoff/ci_function_1250
}

bad_four_state() {
  scripts/four_state.sh --bad
}

signoff_early() {
  signoff run signoff/are_slice.toml --early build/flow/results/asap7/are_slice/base/3_3_place_gp.odb \
    --out build/signoff/ci_early
}

signoff_early_1250() {
  signoff run signoff/are_slice_1250.toml --early build/flow/results/asap7/are_slice/base/3_3_place_gp.odb \
    --out build/signoff/ci_early_1250
}

grade_sdc_current() {
  python3 scripts/grade_sdc.py --check constraints
}

# a copy of the 1250 grade's SDC with one bound left at the standard period must fail
grade_sdc_bad() {
  local folder=build/checks/grade_sdc_bad
  rm -rf $folder && mkdir -p $folder
  cp constraints/are_slice.func.sdc $folder/
  sed '0,/-from \[get_ports rst_n\] 800$/s//-from [get_ports rst_n] 853/' constraints/are_slice_1250.func.sdc > $folder/are_slice_1250.func.sdc
  grep -q 'rst_n\] 853$' $folder/are_slice_1250.func.sdc || return 1
  ! python3 scripts/grade_sdc.py --check $folder > $folder/check.log
  grep -q 'FAIL .*are_slice_1250.func.sdc differs from the template at 800 ps' $folder/check.log
}

step model python3 model/test_model.py
step grade_sdc grade_sdc_current
step grade_sdc_bad grade_sdc_bad
step cases cases_current
step function signoff_function
step function_1250 signoff_function_1250
step port_trace make port-trace
step port_trace_case make port-trace-case
step four_state scripts/four_state.sh
step four_state_bad bad_four_state
step flow make ci-flow
step early signoff_early
step early_1250 signoff_early_1250

echo "ci:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
