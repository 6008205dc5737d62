source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
set rounds $::env(ECO_ROUNDS)
if {$round == 0} {
    load_design 5_route.odb 5_route.sdc
} else {
    load_design eco_round[expr {$round - 1}].odb 5_route.sdc
}
# The stage's repair keeps to the flow's cells. Without this list r09's repair took RVT hold
# buffers and a weak RVT wire buffer, which caused its worst setup path.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_FINAL_REPORT_TCL)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# parasitics of the routed layout, one rule set for both corners
define_process_corner -ext_model_index 0 X
proc extract_routed {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}
extract_routed eco_round${round}_start

set ::clock_tree_built 1
source $::env(PROJECT_SDC)
puts "eco: round $round, start"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Nets with a pin over the slew or load limit on the extracted layout, each with its worst
# ratio of value to limit. Repair estimates wires from the placement or the global routes,
# which read 3 slew misses where the extraction of r17's routed layout read 82, so each such
# net is repaired to a slew margin taken from its own ratio.
proc routed_limit_nets {} {
    set nets {}
    foreach {check count} [list max_slew [sta::max_slew_violation_count] max_capacitance [sta::max_capacitance_violation_count]] {
        set report $::env(REPORTS_DIR)/eco_$check.rpt
        report_check_types -$check -violators -digits 3 > $report
        set file [open $report]
        set pins 0
        while {[gets $file line] >= 0} {
            if {![string match "*(VIOLATED)" $line]} continue
            if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> name limit value]} {
                error "eco: cannot read '$line' in $report"
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} { set pin [get_ports -quiet $name] }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} { error "eco: no net at $name in $report" }
            set ratio [expr {$value / $limit}]
            set net_name [get_full_name $net]
            if {![dict exists $nets $net_name] || [dict get $nets $net_name] < $ratio} { dict set nets $net_name $ratio }
            incr pins
        }
        close $file
        if {$pins != $count} { error "eco: $report lists $pins pins, the timer counts $count" }
    }
    return $nets
}

# A net that repair leaves as it was gets a strong buffer at its driver. In r17 the nets that
# repair passed over were flop outputs (SDFHx1) reaching 120 um to a scan input and a gate,
# and pass-through inputs, whose ports drive 111 um of wire to their input buffers.
proc net_state {net} {
    set pins [lsort [lmap pin [get_pins -quiet -of_objects $net] { get_full_name $pin }]]
    set cells [lmap pin [get_pins -quiet -of_objects $net] { get_property [get_cells -of_objects $pin] ref_name }]
    return [list $pins $cells]
}

set eco_buffer_index 0
proc repair_limit_nets {nets} {
    set buffered 0
    foreach {name ratio} $nets {
        set net [get_nets $name]
        set state [net_state $net]
        set margin [expr {min(50.0, 100.0 * (1.0 - 1.0 / $ratio) + 5.0)}]
        rsz::repair_net_cmd $net 0 $margin $margin
        if {[net_state $net] ne $state} continue
        set db_net [sta::sta_to_db_net $net]
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver ne ""} {
            set box [[sta::sta_to_db_pin $driver] getBBox]
        } elseif {[llength [$db_net getBTerms]] == 1} {
            set box [[lindex [$db_net getBTerms] 0] getBBox]
        } else {
            error "eco: $name has no driver"
        }
        set index [incr ::eco_buffer_index]
        set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] eco_slew_buffer_$index]
        set buffered_net [odb::dbNet_create [ord::get_db_block] eco_slew_net_$index]
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $buffered_net
        }
        [$buffer findITerm A] connect $db_net
        [$buffer findITerm Y] connect $buffered_net
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        incr buffered
    }
    puts "eco: [dict size $nets] nets over the slew or load limit repaired with their own margin, $buffered of them buffered at the driver"
}

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

# Only new and resized cells move in legalisation: the routed cells are locked around it.
proc legalise_new_cells {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

proc changed_cells {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            lappend changed $inst
        }
    }
    return $changed
}

# The router, run on the routed layout with only the changed nets unrouted, counted 1.76
# million violations at 30% of its first pass and outgrew the machine's 47 GB (run r09's
# first try, as in r07's and r08's tries). Every signal net's wires come off, and the router
# takes the whole layout again from the global routes, as in the main route.
proc route_again {drc_report} {
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unrouted
        }
    }
    puts "eco: wires of $unrouted nets taken off"
    detailed_route -output_drc $drc_report -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
}

# Round 0 repairs on the routed layout of the detailed-route stage. Every later round first
# checks the layout that the round before it routed, and ends the stage when hold, slew and
# load are met. Each round is a session of its own, and writes its database before any
# extraction: extract_parasitics drops the router's patches, and r18's ECO, which extracted
# and wrote in one session after routing, left thousands of markers that the router had not
# reported.
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew [sta::max_slew_violation_count]
set load [sta::max_capacitance_violation_count]
if {$round > 0} {
    puts [format "eco: round %d on the routed layout, setup %.1f ps, hold %.1f ps, %d pins over the slew limit, %d over the load limit" \
        $round [sta::time_sta_ui [sta::worst_slack_cmd max]] $hold $slew $load]
    # The layout as the last round wrote it is the stage's result. This session's extraction
    # has dropped the router's patches, so it writes no database.
    if {$hold >= 0 && $slew == 0 && $load == 0} {
        puts "eco: hold, slew and load met after [expr {$round - 1}] routed repairs"
        file copy -force $::env(RESULTS_DIR)/eco_round[expr {$round - 1}].odb $::env(RESULTS_DIR)/6_1_fill.odb
        set status [open $::env(RESULTS_DIR)/eco_round$round.status w]
        puts $status met
        close $status
        exit
    }
    if {$round == $rounds} {
        error [format "eco: hold %.1f ps, %d slew and %d load misses remain after %d routed repairs" $hold $slew $load $rounds]
    }
}

set limit_nets [routed_limit_nets]
set before [cell_states]
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Slew, load and hold. Any cell that changes here costs a detailed route of the whole layout,
# so most of setup is left to the flavour-swap stage, which needs no routing, and hold is
# repaired only where the extracted layout misses it: its margin is taken before detailed
# routing (flow/route_hold.tcl). A repair in round 0 keeps a 5 ps margin. Each later round
# follows a routing of the whole layout, which in r28 left new misses of up to 1.1 ps after
# each of its three routings (-0.2, -1.1 and -0.6 ps, 42 and 26 endpoints under 5 ps in rounds 1
# and 2), so later rounds keep 10 ps, as the margin before detailed routing does.
repair_limit_nets $limit_nets
repair_design

# A bounded setup repair goes with the first routing, which the hold buffers need anyway. On
# r15's extracted layout setup read -24.0 ps where global routing's estimate had -8.6 ps, and
# the flavour swap alone left -4.8 ps.
if {$round == 0 && [sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
    repair_timing -setup -repair_tns 0 -max_iterations 100
}
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$worst_hold < 0} {
    repair_timing -hold -hold_margin [expr {$round == 0 ? 5 : 10}] -verbose
} else {
    puts [format "eco: worst hold slack %.1f ps, no hold repair" $worst_hold]
}
legalise_new_cells $before
set changed [llength [changed_cells $before]]
puts "eco: round $round, $changed cells new, moved or resized"
if {$round > 0 && $changed == 0} {
    error [format "eco: round %d changed no cell, hold %.1f ps, %d slew and %d load misses remain" $round $hold $slew $load]
}
global_route -end_incremental
if {$changed > 0} {
    route_again $::env(REPORTS_DIR)/eco_route_drc_$round.rpt
} else {
    puts "eco: no cell changed, the routed wires stay"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/eco_round$round.odb
set status [open $::env(RESULTS_DIR)/eco_round$round.status w]
puts $status routed
close $status
