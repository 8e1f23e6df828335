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

# release 2.1: the patched copy, its model, cases and bench
eco_cases_current() {
  rm -rf build/eco/cases_applied
  cp -r build/eco/patched/tests/cases build/eco/cases_applied
  python3 build/eco/patched/model/gen_cases.py >/dev/null && diff -r build/eco/cases_applied build/eco/patched/tests/cases
}

signoff_eco_function() {
  signoff run signoff/are_slice_eco.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_eco_function
}

bad_four_state() {
  scripts/four_state.sh --bad
}

signoff_early() {
  signoff run signoff/are_slice.toml --early build/flow/results/asap7/are_slice/base/3_3_place_gp.odb \
    --out build/signoff/ci_early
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
step eco_patch make eco-patch
step eco_model python3 build/eco/patched/model/test_model.py
step eco_cases eco_cases_current
step eco_function signoff_eco_function
step four_state scripts/four_state.sh
step four_state_bad bad_four_state
step flow make ci-flow
step early signoff_early

echo "ci:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
