# Repair on global-route parasitics. Long nets that placement estimates had left alone broke
# the slew limit by up to four times once routed, so the design repair comes first. Setup
# repair is bounded as after the tree, because each move costs seconds of incremental timing.

# Port budgets count from the mean arrival of the tree, which global routing changes, so the
# constraints are read again on its estimate before any repair. With the tree stage's
# constraints the hold repair here passed over the pass-through inputs (r11 record).
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -global_routing

# Three pins of r10 missed the library's slew limit by up to 1.4 ps once extracted, and a
# repair at that stage costs a second detailed route, so the limit is met here with a margin.
repair_design -slew_margin 10 -cap_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware

estimate_parasitics -global_routing
repair_timing_helper -setup -repair_tns 0 -max_iterations 60
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware
check_placement -verbose

# Hold is repaired here, ahead of detailed routing, because every cell that the ECO stage adds
# costs a second detailed route of the whole layout. With resistance-aware routing the
# estimate put the worst hold miss at -15.4 ps on 140 pass-through inputs, whose flops are
# clocked late. The margin covers the change from these estimates to extracted parasitics.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware
check_placement -verbose
global_connect
