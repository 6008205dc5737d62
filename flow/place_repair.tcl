# setup repair at placement, after repair_design; the slow corner sets the worst slack
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns

# buffers added since the grid was built
global_connect
