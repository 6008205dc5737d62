source [file join [file dirname $::env(POST_CTS_TCL)] clock_sinks.tcl]
source [file join [file dirname $::env(POST_CTS_TCL)] clock_balance.tcl]
detailed_placement
global_connect

# Port budgets count from the mean arrival of the built tree, so the constraints are read
# again before timing repair.
set ::clock_tree_built 1
log_cmd source $::env(PROJECT_SDC)
estimate_parasitics -placement

# Each enable net now drives every copy of its clock gate, across up to 100 um. Unbuffered,
# they left setup at -102.2 ps after the bounded repair (r15's first tree stage).
repair_design
detailed_placement
estimate_parasitics -placement

# shift order by clock arrival on the built tree, ahead of hold repair
source [file join [file dirname $::env(POST_CTS_TCL)] scan_reorder.tcl]
estimate_parasitics -placement

# Each setup move costs about ten seconds of incremental timing on this design, so setup
# repair works on the worst paths for a bounded number of moves and leaves the rest to the
# routed database. Hold repair then runs to the end.
repair_timing_helper -setup -repair_tns 0 -max_iterations 60
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
