#!/usr/bin/env bash
# steps of the landing check; each step's log is kept under build/ci
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
source scripts/steps.sh

# function sign-off in the background
# It needs only the sources, so it runs beside the flow in its own folder. Its pid is that of
# timeout, which passes a kill on to the whole run, and a run past the limit fails.
function_command=(signoff run signoff/ettringite_bin.toml -j 6 --only lock,design,bench,coverage,mutants
  --out build/ci/signoff_function)
function_limit=3600
function_start=$(date +%s)
echo "== signoff_function: ${function_command[*]} (in the background, at most $function_limit s)"
timeout --kill-after=60 $function_limit "${function_command[@]}" </dev/null >"$LOGS/signoff_function.log" 2>&1 &
function_pid=$!
trap '[ -n "$function_pid" ] && kill "$function_pid" 2>/dev/null' EXIT

# checks of the sources, beside the flow
start_step model_tests python3 -B -m unittest model.test_binning
start_step cases_check make --no-print-directory cases-check
start_step four_state make --no-print-directory four-state
start_step snapshot_hold make --no-print-directory snapshot-hold

# The flow stops after global placement, where the chains are stitched, and the signoff
# command's early run works on that database while resizing and detailed placement go on. The
# flow stops again after resizing, and the scan shift is simulated on that netlist while
# detailed placement runs. scan_placed later holds the placed netlist to the one simulated.
# The signoff command gets eight cores for the seven sessions that it runs at once.
global=build/flow/results/asap7/ettringite_bin/base/3_3_place_gp.odb
step flow_global make --no-print-directory place-global
if failed_step flow_global; then
  skip_step flow_resize "flow_global failed"
else
  start_step signoff_early signoff_step signoff/ettringite_bin.toml --early "$global" -j 8
  step flow_resize make --no-print-directory place-resized
fi
if failed_step flow_resize; then
  skip_step flow_place "flow_resize failed"
else
  start_step scan_check make --no-print-directory scan-check-resized
  step flow_place make --no-print-directory place
fi
finish_step model_tests cases_check four_state snapshot_hold

# checks of the placed database, side by side
# The placed checks run four sessions on one thread each, and every other step runs on one
# thread.
if failed_step flow_place; then
  finish_step scan_check
  for name in placed_checks floorplan_check vt_share scan_placed; do
    skip_step "$name" "flow_place failed"
  done
else
  start_step placed_checks make --no-print-directory placed-checks
  start_step floorplan_check make --no-print-directory floorplan-check
  start_step vt_share make --no-print-directory vt-share
  finish_step scan_check
  start_step scan_placed make --no-print-directory scan-check-placed
  finish_step placed_checks floorplan_check vt_share scan_placed
fi
finish_step signoff_early

# collect the function sign-off
# The run time is taken from the last write of its log, because the run may have ended
# long before this point.
echo "== signoff_function: collected"
wait "$function_pid"
function_status=$?
function_pid=
function_seconds=$(($(stat -c %Y "$LOGS/signoff_function.log") - function_start))
case $function_status in
  0) ;;
  124)
    function_seconds=$function_limit
    echo "stopped at the limit of $function_limit s"
    ;;
  137) echo "killed, at the limit of $function_limit s or by the system" ;;
  *) echo "exit status $function_status" ;;
esac >>"$LOGS/signoff_function.log"
verdict $function_status "$LOGS/signoff_function.log" >>"$LOGS/signoff_function.log"
report signoff_function $? $function_seconds

summary
