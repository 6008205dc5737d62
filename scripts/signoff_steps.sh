#!/usr/bin/env bash
# the whole sign-off: the flow to GDS, the signoff command on every group, and the project's
# own checks on the final layout
set -uo pipefail
cd "$(dirname "$0")/.."

VARIANT=${FLOW_VARIANT:-base}
FINAL=${VARIANT}_vt
RESULTS=build/flow/results/asap7/ettringite_bin/$FINAL
LOGS=build/signoff_steps/$FINAL
mkdir -p "$LOGS"
source scripts/steps.sh

step flow make --no-print-directory eco-vt FLOW_VARIANT="$VARIANT"
# the views come before the signoff command, whose rebuilt group compares views/ with them
step views make --no-print-directory views FLOW_VARIANT="$VARIANT"
step views_check make --no-print-directory views-check FLOW_VARIANT="$VARIANT"
# every group in both modes at SS, TT and FF; the figures renew runs/signoff.csv
step signoff signoff_step signoff/ettringite_bin.toml -D variant="$FINAL" -j 8 --record --out build/signoff_final/"$FINAL"
step scan_check make --no-print-directory scan-check FLOW_VARIANT="$FINAL" \
  SCAN_ODB="$RESULTS/6_final.odb" SCAN_NETLIST=build/scan/final_$FINAL.v
step four_state make --no-print-directory four-state
step snapshot_hold make --no-print-directory snapshot-hold
step bench_slow_clocks make --no-print-directory bench-slow-clocks
step clock_tree make --no-print-directory clock-report FLOW_VARIANT="$FINAL"
step vt_share openroad -python -exit scripts/vt_share.py "$RESULTS/6_final.odb"
step floorplan openroad -python -exit scripts/check_floorplan.py "$RESULTS/6_final.odb"
step column_timing make --no-print-directory column-timing FLOW_VARIANT="$VARIANT"

summary
