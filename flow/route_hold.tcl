# Hold is timed again on the global-route stage's database as written, ahead of detailed
# routing. In r11 that stage's repair ended at +8.5 ps, while the database it wrote, loaded
# again, read -6.6 ps at 8 pass-through inputs and 33 endpoints under the 10 ps margin (the
# stage legalizes and updates the routes after its repair without timing again). A repair in
# such a session cleared them with 34 buffers. Every cell that the ECO stage adds costs a
# second detailed route of the whole layout, so the margin is met here.
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -global_routing
puts "route hold: before repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# up to three rounds, each timed after legalization and the route update; the first repairs
# under the margin, later ones only what legalization took below half of it
for {set round 1} {$round <= 3} {incr round} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "route hold: round %d, worst hold slack %.1f ps" $round $worst]
    if {$worst >= ($round == 1 ? 10 : 5)} break
    repair_timing -hold -hold_margin 10 -verbose
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -resistance_aware
    check_placement -verbose
    estimate_parasitics -global_routing
}
global_connect
puts "route hold: end"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
