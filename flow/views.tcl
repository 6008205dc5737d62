# Hand-off views of one corner, in a session that has only that corner's libraries loaded.
# With several corners loaded, every view got the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The views' constraints are the functional mode's without a driving cell on the clock ports,
# which write_timing_model would count into every arc.
set ::env(CLOCK_PORT_DRIVER) ""
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The tables of the views span the load, so the constraints' output loads come off. The
# parasitics are read again, since a load set after them is not timed until then.
set_load 0 [all_outputs]
read_spef $::env(RESULTS_DIR)/6_final.spef

set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views
write_timing_model $views/ettringite_bin_$corner.lib
if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $views/ettringite_bin.lef
    write_verilog -remove_cells [find_physical_only_masters] $views/ettringite_bin.v
    write_sdc $views/ettringite_bin.sdc
    file copy -force $::env(RESULTS_DIR)/6_final.spef $views/ettringite_bin.spef
    file copy -force $::env(RESULTS_DIR)/6_final.gds $views/ettringite_bin.gds
}
