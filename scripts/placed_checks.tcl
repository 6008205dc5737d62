source $::env(SCRIPTS_DIR)/util.tcl

set mode $::env(CHECK_MODE)
set failures 0

# Placement and supplies do not depend on the constraint mode, so one session checks them
# apart from the three sessions that read the constraints, and without the libraries.
if {$mode eq "layout"} {
    read_db $::env(RESULTS_DIR)/3_place.odb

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

    puts "placed checks: $failures failed in placement and supplies"
    exit [expr {$failures ? 1 : 0}]
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

if {$mode ne "flow"} {
    set ::SIGNOFF_MODE $mode
}
puts "placed checks: constraints in mode $mode"
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

# unconstrained endpoints, in the flow's mode only: in func and shift the resets are bounded
# by set_max_delay alone, which check_setup counts as unconstrained and sign-off accepts
if {$mode eq "flow"} {
    sta::redirect_string_begin
    check_setup -unconstrained_endpoints
    set report [string trim [sta::redirect_string_end]]
    if {$report ne ""} {
        puts $report
        puts "FAIL unconstrained endpoints in mode $mode"
        incr failures
    }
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
