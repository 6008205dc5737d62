source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
# The stage's repair keeps to the flow's cells. Without this list r09's repair took RVT hold
# buffers and a weak RVT wire buffer, which caused its worst setup path.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_FINAL_REPORT_TCL)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# parasitics of the routed layout, one rule set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_start.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_start.spef
}

set ::clock_tree_built 1
source $::env(PROJECT_SDC)
puts "eco: start"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Slew, load and hold only. Any cell that changes here costs a detailed route of the whole
# layout, so setup is left to the flavour-swap stage, which needs no routing, and hold is
# repaired only where the extracted layout misses it: its margin is taken before detailed
# routing (flow/route_hold.tcl). A repair, once made, keeps a 5 ps margin.
repair_design
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$worst_hold < 0} {
    repair_timing -hold -hold_margin 5 -verbose
} else {
    puts [format "eco: worst hold slack %.1f ps, no hold repair" $worst_hold]
}

# Only new and resized cells move in legalisation: the routed cells are locked around it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets on a new, moved or resized cell lose their wires, and the router takes them again.
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $changed cells new, moved or resized, [dict size $touched] nets to route again"

global_route -end_incremental

# The router, run on the routed layout with only these nets unrouted, counted 1.76 million
# violations at 30% of its first pass and outgrew the machine's 47 GB (run r09's first try,
# as in r07's and r08's tries). Every signal net's wires come off, and the router takes the
# whole layout again from the global routes, as in the main route.
if {$changed > 0} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unrouted
        }
    }
    puts "eco: wires of $unrouted nets taken off"
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
} else {
    puts "eco: no cell changed, the routed wires stay"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
