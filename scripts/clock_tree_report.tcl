# Clock insertion, skew and clock-pin slew of one corner, from a database with a built tree.
# Environment: CLOCK_ODB, CLOCK_CORNER (SS, TT or FF), CLOCK_SPEF (optional; placement
# estimates otherwise), CLOCK_REPORT (output file), PROJECT_DIR.
set odb $::env(CLOCK_ODB)
set corner $::env(CLOCK_CORNER)
set report_path $::env(CLOCK_REPORT)
set insertion_limit 350.0
set skew_limit 80.0

# libraries of this corner alone
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
        set found [lsort [lsearch -all -inline -not -glob $found *FAKE*]]
        if {![llength $found]} { error "clock report: no $group $vt library at $corner" }
        # the platform's lists name the earliest release where the kit ships two
        read_liberty [lindex $found 0]
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_db $odb
set block [ord::get_db_block]
set ::SIGNOFF_MODE func
read_sdc $::env(PROJECT_DIR)/constraints/ettringite_bin.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
# the estimate leaves out nets of ideal clocks
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
report_worst_slack -max > /dev/null

# every register clock pin and every SRAM clock pin, by the clock that reaches it
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set is_macro [$master isBlock]
    if {!$is_macro && ![regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$is_macro && $pin_name ni {clk rclk wclk}} continue
        if {!$is_macro && $pin_name ne "CLK"} continue
        if {[$iterm getNet] eq "NULL"} { error "clock report: [$inst getName]/$pin_name is unconnected" }
        set pin [get_pins "[$inst getName]/$pin_name"]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            error "clock report: [$inst getName]/$pin_name is reached by [llength $clocks] clocks"
        }
        set clock [get_name [lindex $clocks 0]]
        dict lappend sinks $clock [list $pin $is_macro]
    }
}

# stages of a sink's clock path from the port: each cell with the arrival at its output
proc clock_stages {sink origin} {
    set stages {}
    set pin $sink
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        lappend stages [format "%s (%s) %.1f" [get_full_name $cell] [get_property $cell ref_name] \
            [expr {[get_property $driver arrival_max_rise] - $origin}]]
        set pin [get_pins -quiet "[get_full_name $cell]/CLK"]
        if {$pin eq ""} { set pin [get_pins -quiet "[get_full_name $cell]/A"] }
        if {$pin eq ""} { error "clock report: no clock input on [get_full_name $cell]" }
    }
    return [lreverse $stages]
}

set out [open $report_path w]
puts $out "corner $corner"
puts $out "database $odb"
puts $out "parasitics $parasitics"
puts $out "limits insertion $insertion_limit ps, skew $skew_limit ps"
set failures 0
foreach clock [lsort [dict keys $sinks]] {
    # insertion counts from the clock port, after the outside driver's own delay
    set port_net [[$block findBTerm $clock] getNet]
    set origin 1e9
    foreach iterm [$port_net getITerms] {
        set origin [expr {min($origin, [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise])}]
    }
    if {$origin == 1e9} { error "clock report: port $clock drives nothing" }

    set latest -1e9
    set earliest 1e9
    set sum 0.0
    set count 0
    set macro_latest -1e9
    set macro_earliest 1e9
    set slew_worst 0.0
    foreach entry [dict get $sinks $clock] {
        lassign $entry pin is_macro
        set arrival [expr {[get_property $pin arrival_max_rise] - $origin}]
        set slew [expr {[get_property $pin slew_max_rise] * 1.0}]
        if {$arrival > $latest} { set latest $arrival; set latest_pin [get_full_name $pin] }
        if {$arrival < $earliest} { set earliest $arrival; set earliest_pin [get_full_name $pin] }
        if {$slew > $slew_worst} { set slew_worst $slew; set slew_pin [get_full_name $pin] }
        if {$is_macro} {
            set macro_latest [expr {max($macro_latest, $arrival)}]
            set macro_earliest [expr {min($macro_earliest, $arrival)}]
        } else {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    set skew [expr {$latest - $earliest}]
    puts $out [format "clock %s sinks %d, port arrival %.1f ps" $clock [llength [dict get $sinks $clock]] $origin]
    puts $out [format "  insertion %.1f ps at %s" $latest $latest_pin]
    puts $out [format "  earliest %.1f ps at %s" $earliest $earliest_pin]
    puts $out [format "  skew %.1f ps" $skew]
    if {$count} {
        puts $out [format "  register mean %.1f ps" [expr {$sum / $count}]]
    }
    if {$macro_latest > -1e9} {
        puts $out [format "  SRAM clock pins %.1f to %.1f ps" $macro_earliest $macro_latest]
    }
    puts $out [format "  worst clock-pin slew %.1f ps at %s" $slew_worst $slew_pin]
    puts $out "  latest path, arrival at each stage's output in ps:"
    foreach stage [clock_stages [get_pins $latest_pin] $origin] {
        puts $out "    $stage"
    }
    puts $out [format "    %s %.1f" $latest_pin $latest]
    if {$latest > $insertion_limit} {
        puts $out "  FAIL insertion over $insertion_limit ps"
        incr failures
    }
    if {$skew > $skew_limit} {
        puts $out "  FAIL skew over $skew_limit ps"
        incr failures
    }
}
puts $out [expr {$failures ? "CLOCK TREE FAIL ($failures)" : "CLOCK TREE PASS"}]
close $out
puts [read [open $report_path]]
if {$failures} { exit 1 }
