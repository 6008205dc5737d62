#!/usr/bin/env bash
# steps of the landing check; each step's log is kept under build/ci
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "   FAILED in $((SECONDS - start)) s, last lines of $LOGS/$name.log:"
    tail -n 25 "$LOGS/$name.log" | sed 's/^/   | /'
  fi
}

# a signoff verdict other than PASS, OPEN or PARTIAL fails the step
signoff_step() {
  signoff run "$@"
  local status=$?
  local verdict
  verdict=$(grep -aoE "SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$LOGS/$current.log" | tail -n 1)
  echo "verdict: ${verdict:-none}"
  [ $status -eq 0 ] && [ -n "$verdict" ] && [ "$verdict" != "SIGNOFF FAIL" ] && [ "$verdict" != "SIGNOFF ERROR" ]
}

current=model_tests
step model_tests python3 -B -m unittest model.test_binning

current=cases_check
step cases_check make --no-print-directory cases-check

current=four_state
step four_state make --no-print-directory four-state

current=signoff_function
step signoff_function signoff_step signoff/ettringite_bin.toml -j 8 --only lock,design,bench,mutants

current=flow_place
step flow_place make --no-print-directory place

current=placed_checks
step placed_checks make --no-print-directory placed-checks

current=signoff_early
step signoff_early signoff_step signoff/ettringite_bin.toml --early build/flow/results/asap7/ettringite_bin/base/3_place.odb

current=floorplan_check
step floorplan_check make --no-print-directory floorplan-check

current=vt_share
step vt_share make --no-print-directory vt-share

current=scan_check
step scan_check make --no-print-directory scan-check

if [ $failed -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
