# Routed timing of every port of one corner, figured the way write_timing_model defines the
# arcs of the hand-off views. scripts/views_check.py compares it with the late and early views.
set corner $::env(VIEW_CORNER)
set figures_path $::env(VIEWS_FIGURES)

# libraries of this corner alone
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
        set found [lsort [lsearch -all -inline -not -glob $found *FAKE*]]
        if {![llength $found]} { error "views check: no $group $vt library at $corner" }
        # the platform's lists name the earliest release where the kit ships two
        read_liberty [lindex $found 0]
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# constraints as the views are written
set ::env(CLOCK_PORT_DRIVER) ""
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/ettringite_bin.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The writer sets the derates and the port delays aside before it times the block, so the
# figures here leave out the derates as well. The budgets' input delays stay in place,
# because an input delay with a reference pin must not be removed (see the SDC).
unset_timing_derate

set out [open $figures_path w]
puts $out "corner $corner"
puts $out "database $::env(VIEWS_ODB)"
puts $out "parasitics $::env(VIEWS_SPEF)"
foreach port [get_ports *] {
    puts $out "port [get_full_name $port] [get_property $port direction]"
}

proc ps {seconds} {
    return [format %.4f [expr {$seconds * 1e12}]]
}

# external load of each output, where the view's tables are read
foreach port [all_outputs] {
    set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
    puts $out [format "load %s %.4f" [get_full_name $port] [expr {$load * 1e15}]]
}

# clock tree arcs
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $out "clock $name [lmap source [get_property $clock sources] {get_full_name $source}]"
    sta::redirect_string_begin
    set failed [catch {report_clock_latency -clock $clock -digits 4} message]
    set report [sta::redirect_string_end]
    if {$failed} { error $message }
    set transition ""
    set lines 0
    foreach line [split $report \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
            set transition [expr {$from eq $to ? $from : ""}]
        } elseif {$transition ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
            puts $out "clock_tree $name $transition min $early"
            puts $out "clock_tree $name $transition max $late"
            incr lines
        }
    }
    if {$lines != 2} { error "views check: no rise and fall latency of $name in\n$report" }
}

# Clock to output, from the paths at each output port by launching clock edge. Paths from
# the budgets' input delays would land here too, so an output that an input reaches is left
# uncompared.
proc launch {tag} {
    if {![regexp {^\S+ \S+ [\^v](?:min|max) (.+?) ([\^v])( |$)} $tag -> clock mark]} {
        error "views check: unexpected path tag '$tag'"
    }
    return [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
}

set clock_names [lmap clock [all_clocks] {get_name $clock}]
set top [sta::top_instance]

# The tables are also timed at each load of the early view's axis, output transitions
# included. The parasitics are read again after each set_load, which is otherwise not timed.
foreach port [all_outputs] {
    set saved_load($port) [list [sta::port_ext_pin_cap $port max] [sta::port_ext_wire_cap $port max]]
}
foreach load {0 1.44 2.88 5.76 11.52 23.04 46.08 92.16} {
    set_load -pin_load $load [all_outputs]
    set_load -wire_load 0 [all_outputs]
    read_spef $::env(VIEWS_SPEF)
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set found {}
        foreach vertex [[$top find_pin $name] vertices] {
            foreach transition {rise fall} {
                foreach side {min max} {
                    set paths [$vertex path_iterator $transition $side]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        lassign [launch [$path tag]] clock edge
                        if {$clock ni $clock_names} continue
                        set delay [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
                        set key [list $clock $edge $transition $side]
                        if {[dict exists $found $key]} {
                            set delay [tcl::mathfunc::$side $delay [dict get $found $key]]
                        }
                        dict set found $key $delay
                    }
                    $paths finish
                }
            }
        }
        dict for {key delay} $found {
            puts $out "clock_to_output_at $name [join $key] $load [ps $delay]"
        }
        foreach transition {rise fall} {
            foreach side {min max} {
                puts $out "transition_at $name $transition $side $load [get_property $port slew_${side}_$transition]"
            }
        }
    }
}
foreach port [all_outputs] {
    lassign $saved_load($port) pin_load wire_load
    set_load -pin_load [expr {$pin_load * 1e15}] $port
    set_load -wire_load [expr {$wire_load * 1e15}] $port
}
read_spef $::env(VIEWS_SPEF)

# the path iterator reads the arrivals as they stand, so the search runs first
sta::worst_slack_cmd max
sta::worst_slack_cmd min
foreach port [all_outputs] {
    set name [get_full_name $port]
    set found {}
    foreach vertex [[$top find_pin $name] vertices] {
        foreach transition {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $transition $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    lassign [launch [$path tag]] clock edge
                    if {$clock ni $clock_names} continue
                    set delay [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
                    set key [list $clock $edge $transition $side]
                    if {[dict exists $found $key]} {
                        set delay [tcl::mathfunc::$side $delay [dict get $found $key]]
                    }
                    dict set found $key $delay
                }
                $paths finish
            }
        }
    }
    dict for {key delay} $found {
        puts $out "clock_to_output $name [join $key] [ps $delay]"
    }
}

# Inputs are timed from zero on the default arrival clock, one port and one edge at a time,
# as the writer does. The false path keeps the budgets' input delays out of the search.
sta::set_use_default_arrival_clock 1
set_input_delay 0 -add_delay [all_inputs -no_clocks]
set_false_path -from [all_clocks]
set default_clock [sta::default_arrival_clock]

foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set checks {}
    set feedthrough {}
    foreach from {rise fall} {
        set ends [find_timing_paths -${from}_from $port -path_delay min_max \
            -group_path_count 10000000 -endpoint_path_count 1]
        foreach end $ends {
            if {[get_property $end startpoint_clock] ne $default_clock} continue
            set side [$end min_max]
            set arrival [$end data_arrival_time]
            set pin [get_full_name [$end pin]]
            if {[$end is_output_delay]} {
                set key [list $pin [expr {[$end end_transition] eq "^" ? "rise" : "fall"}] $side]
                if {[dict exists $feedthrough $key]} {
                    set arrival [tcl::mathfunc::$side $arrival [dict get $feedthrough $key]]
                }
                dict set feedthrough $key $arrival
                continue
            }
            set clock [$end target_clk]
            if {$clock eq "NULL"} continue
            set latency [$end target_clk_delay]
            set margin [$end margin]
            if {$side eq "max"} {
                set kind setup
                set value [expr {$arrival - $latency + $margin}]
            } else {
                set kind hold
                set value [expr {$latency - $arrival + $margin}]
            }
            set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
            set key [list $kind [get_name $clock] $edge $from]
            if {![dict exists $checks $key] || $value > [lindex [dict get $checks $key] 0]} {
                dict set checks $key [list $value $pin]
            }
        }
    }
    dict for {key entry} $checks {
        lassign $entry value pin
        puts $out "check $name [join $key] [ps $value] $pin"
    }
    dict for {key arrival} $feedthrough {
        puts $out "combinational $name [join $key] [ps $arrival]"
    }
}

puts $out "end"
close $out
