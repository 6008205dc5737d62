"""Removes flow results that are older than one of the project's scripts that made them.

OpenROAD-flow-scripts redoes a stage when its input database or one of a few named scripts is
newer than its result, but not when a hook script (PRE_ and POST_ variables), the design
configuration or the constraints change. Each result below is removed when one of its inputs
is newer, and the flow's own chain of dependencies then redoes it and every later stage.
The constraints and the configuration are inputs of synthesis, because the flow copies the
constraints into its results there and reads them from that copy in every later stage.
The cell list and thread counts that flow/flow.mk passes on make's command line are not
followed: a change there needs `make flow-clean`.

Usage: python3 scripts/stale_stages.py RESULTS_DIR   (from the top of the checkout)
"""

import os
import sys

STAGES = [
    ("1_1_yosys_canonicalize.rtlil", ["flow/config.mk", "constraints/ettringite_bin.sdc", "design.json"]),
    ("2_1_floorplan.odb", ["flow/outline.tcl", "flow/floorplan.tcl", "flow/post_floorplan.tcl", "flow/scan_replace.tcl"]),
    ("2_3_floorplan_tapcell.odb", ["flow/l2_stage.tcl"]),
    ("3_3_place_gp.odb", ["flow/scan_stitch.tcl"]),
    ("3_4_place_resized.odb", ["flow/place_repair.tcl"]),
    ("4_1_cts.odb", ["flow/clock_tree.tcl", "flow/clock_gate_clone.tcl", "flow/post_cts.tcl", "flow/clock_sinks.tcl", "flow/clock_balance.tcl", "flow/scan_reorder.tcl"]),
    ("5_1_grt.odb", ["flow/global_route_repair.tcl"]),
    ("5_2_route.odb", ["flow/route_hold.tcl"]),
]


def main():
    if len(sys.argv) != 2:
        print("usage: stale_stages.py RESULTS_DIR")
        return 2
    results = sys.argv[1]
    for result, inputs in STAGES:
        path = os.path.join(results, result)
        if not os.path.exists(path):
            continue
        for name in inputs:
            if not os.path.isfile(name):
                print(f"stale stages: input {name} of {result} is missing")
                return 1
        newer = [name for name in inputs if os.path.getmtime(name) > os.path.getmtime(path)]
        if newer:
            os.remove(path)
            print(f"stale stages: {result} removed, older than {' '.join(newer)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
