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

# Paths under 2 ps are swapped too, because the sign-off extraction can read a path lower than
# this stage's. In r29 the output l2_return_out[88] kept +0.3 ps here and got -0.1 ps at sign-off.
set setup_margin 2.0
set swapped {}
for {set round 1} {$round <= 6} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1]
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
    puts "eco vt: round $round, [llength $paths] endpoints under $setup_margin ps, $count cells to SLVT"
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

# A path that still misses has only SLVT cells left. Its capture clock is then made later: the
# clock driver of its endpoint takes the LVT flavour of the same cell, which needs no routing
# either. The swap stays only when the worst setup slack improves and hold stays met. In r18
# the flavour swaps left one enable of a combiner's tail gate copy at -0.1 ps, on a path of
# 16 SLVT cells.
proc lvt_twin {master} {
    if {![regexp {^(.+)_ASAP7_75t_SL$} [$master getName] -> base]} { return NULL }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} { return NULL }
    return $twin
}
# endpoints by name, because a path object does not outlive the next timing update
set endpoints [lmap path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    get_full_name [get_property $path endpoint]
}]
set delayed 0
foreach endpoint $endpoints {
    set cell [get_cells -of_objects [get_pins $endpoint]]
    set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
    if {$clock_pin eq ""} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    if {$driver eq ""} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set original [$inst getMaster]
    set twin [lvt_twin $original]
    if {$twin eq "NULL"} continue
    set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    $inst swapMaster $twin
    set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$setup_after > $setup_before && $hold_after >= 0} {
        incr delayed
        puts [format "eco vt: %s to %s for %s, setup %.1f to %.1f ps, hold %.1f ps" [$inst getName] [$twin getName] \
            $endpoint $setup_before $setup_after $hold_after]
    } else {
        $inst swapMaster $original
    }
}
puts "eco vt: $delayed capture clock drivers to LVT"
vt_report end
report_checks -path_delay max -slack_max 0 -group_path_count 20 -endpoint_path_count 1 -format end

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# The stage stops the flow when a path still misses, after the database is written for a look.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup < 0 || $hold < 0} {
    error [format "eco vt: setup %.1f ps and hold %.1f ps after the swaps, with no cell left to swap on the failing paths or their capture clocks" $setup $hold]
}
puts [format "eco vt: setup %.1f ps and hold %.1f ps met" $setup $hold]
