# Post-route ECO in rounds, each an openroad session of its own (flow/eco_round.tcl): round 0
# repairs and routes the detailed-route stage's layout, and every later round times what the
# round before it routed, and repairs and routes it again until hold, slew and load are met.
set rounds 4
set script [file join [file dirname [file normalize [info script]]] eco_round.tcl]
set ::env(ECO_ROUNDS) $rounds
for {set round 0} {$round <= $rounds} {incr round} {
    set ::env(ECO_ROUND) $round
    file delete $::env(RESULTS_DIR)/eco_round$round.status
    if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr} result]} {
        error "eco: round $round failed: $result"
    }
    set status_path $::env(RESULTS_DIR)/eco_round$round.status
    if {![file exists $status_path]} { error "eco: round $round ended without a status" }
    set file [open $status_path]
    set status [string trim [read $file]]
    close $file
    puts "eco: round $round $status"
    if {$status eq "met"} break
    if {$status ne "routed"} { error "eco: round $round ended with status '$status'" }
}
if {$status ne "met"} { error "eco: no round met hold, slew and load" }
