source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(CHECK_MODE)
if {$mode ne "flow"} {
    set ::SIGNOFF_MODE $mode
}
puts "placed checks: constraints in mode $mode"
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

set failures 0

# unconstrained endpoints, in the flow's mode only: in func and shift the resets are bounded
# by set_max_delay alone, which check_setup counts as unconstrained and sign-off accepts
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set report [string trim [sta::redirect_string_end]]
if {$mode eq "flow" && $report ne ""} {
    puts $report
    puts "FAIL unconstrained endpoints in mode $mode"
    incr failures
}

# legal placement
if {[catch {check_placement -verbose} message]} {
    puts "FAIL placement: $message"
    incr failures
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        puts "FAIL macro [$inst getName] is not fixed"
        incr failures
    }
}

# supplies
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply} message]} {
        puts "FAIL supply $supply: $message"
        incr failures
    }
}
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
    }
}
if {$floating} {
    puts "FAIL $floating supply pins unconnected"
    incr failures
}

# placed timing against 5% of the core period, with ideal clocks
if {$mode ne "shift"} {
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set limit [expr {-0.05 * 943.3}]
    puts [format "placed timing in mode %s: WNS %.1f ps, TNS %.1f ps, limit %.1f ps" $mode $wns $tns $limit]
    if {$wns < $limit} {
        puts "FAIL placed WNS below 5% of the period in mode $mode"
        incr failures
    }
}

puts "placed checks: $failures failed in mode $mode"
exit [expr {$failures ? 1 : 0}]
