# Repair on global-route parasitics. Long nets that placement estimates had left alone broke
# the slew limit by up to four times once routed, so the design repair comes first. Setup
# repair is bounded as after the tree, because each move costs seconds of incremental timing.
# Hold was met after the tree with a 10 ps margin. Hold repair here stalled at -90 ps on a
# shift path, adding buffers without moving the total, so the ECO stage takes hold on
# extracted parasitics instead.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -setup -repair_tns 0 -max_iterations 60
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
estimate_parasitics -global_routing
