# Port budgets count from the mean arrival of the built tree, so the constraints are read
# again before timing repair.
set ::clock_tree_built 1
log_cmd source $::env(PROJECT_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
