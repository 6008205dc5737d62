# Last setup repair on the routed ECO layout: cells on the paths that still miss setup take the
# SLVT flavour of the same cell. The flavours share their layout, so no wire changes and the
# layout needs no routing, only a new final report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_in.odb eco_in.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_in.spef
}
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

proc vt_report {tag} {
    puts "eco vt: $tag"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}
vt_report start

# the SLVT twin of a cell with the same width, or NULL
proc vt_twin {master} {
    if {![regexp {^(.+)_ASAP7_75t_(L|R)$} [$master getName] -> base]} { return NULL }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} { return NULL }
    return $twin
}

set swapped {}
for {set round 1} {$round <= 6} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} break
    set count 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL"} continue
            set twin [vt_twin [$inst getMaster]]
            if {$twin eq "NULL"} continue
            dict set swapped [$inst getName] [list $inst [$inst getMaster]]
            $inst swapMaster $twin
            incr count
        }
    }
    puts "eco vt: round $round, [llength $paths] endpoints under 0, $count cells to SLVT"
    if {!$count} break
}
# a swapped cell on a path that now misses hold at the fast corner takes its flavour back
set restored 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || ![dict exists $swapped [$inst getName]]} continue
        $inst swapMaster [lindex [dict get $swapped [$inst getName]] 1]
        dict unset swapped [$inst getName]
        incr restored
    }
}
puts "eco vt: [dict size $swapped] cells to SLVT in all, $restored taken back for hold"
vt_report end
report_checks -path_delay max -slack_max 0 -group_path_count 20 -endpoint_path_count 1 -format end

write_db $::env(RESULTS_DIR)/6_1_fill.odb
