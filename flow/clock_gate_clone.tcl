# Each clock gate is cloned once for every group of its registers, and each copy sits among
# its group and drives it directly. The tree builder gave every gated net a tree of its own of
# at least two levels, even for four registers, and then balanced the branches with delay
# buffers, four of them on the path to r13's latest register. With the copies it builds trees
# on the clock ports' nets alone (CTS_ARGS), with the gates as sinks beside the ungated
# registers.
set block [ord::get_db_block]
set db [ord::get_db]
set group_size 24
set group_span [ord::microns_to_dbu 40.0]

# The enables of the write combiners' skid, stage-1, tail and line gates come out of the
# one-cycle tag-compare loop. A gate whose enable has less than 100 ps of slack on ideal
# clocks is split into fewer, larger groups, so that fewer copies load that enable.
set late_enable_slack 100.0
set late_group_size 48
set late_group_span [ord::microns_to_dbu 60.0]
estimate_parasitics -placement

# recursive halving along the longer side until a group is small and close
proc clone_groups {loads group_size group_span} {
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $group_size && $width + $height <= $group_span} {
        return [list $loads]
    }
    set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $loads] / 2}]
    return [concat [clone_groups [lrange $loads 0 [expr {$half - 1}]] $group_size $group_span] \
        [clone_groups [lrange $loads $half end] $group_size $group_span]]
}

# gate size by the registers it drives, always SLVT
proc clone_master {count} {
    if {$count <= 6} { return ICGx2_ASAP7_75t_SL }
    if {$count <= 12} { return ICGx3_ASAP7_75t_SL }
    if {$count <= 24} { return ICGx4_ASAP7_75t_SL }
    return ICGx5_ASAP7_75t_SL
}

set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} { lappend gates $inst }
}

# enables timed before any copy changes the netlist
set late_gates {}
foreach gate $gates {
    if {[get_property [get_pins "[$gate getName]/ENA"] slack_max] < $late_enable_slack} { dict set late_gates [$gate getName] 1 }
}

set enable_master [$db findMaster BUFx4f_ASAP7_75t_SL]
set enable_spread [ord::microns_to_dbu 20.0]
set enable_buffers 0
set copies 0
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} { error "clock gate clone: [$gate getName] drives nothing" }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { error "clock gate clone: [[$iterm getInst] getName] has no pin shape" }
        lappend loads [list $iterm $x $y]
    }
    if {![llength $loads]} { error "clock gate clone: [$gate getName] drives nothing" }

    set index 0
    set placed {}
    set size $group_size
    set span $group_span
    if {[dict exists $late_gates [$gate getName]]} {
        set size $late_group_size
        set span $late_group_span
    }
    foreach group [clone_groups $loads $size $span] {
        set master [$db findMaster [clone_master [llength $group]]]
        if {$index == 0} {
            set copy $gate
            if {![$copy swapMaster $master]} { error "clock gate clone: [$gate getName] keeps its cell" }
        } else {
            set copy [odb::dbInst_create $block $master [$gate getName]_clone$index]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block [$net getName]_clone$index]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $copy_net
            }
            incr copies
        }
        set sum_x 0
        set sum_y 0
        foreach load $group {
            incr sum_x [lindex $load 1]
            incr sum_y [lindex $load 2]
        }
        $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
        lappend placed [list $copy [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        incr index
    }

    # Copies spread over more than 20 um get their enable and scan enable through a buffer
    # among them. In r15 the enable driver of a combiner's tail gate loaded four copies with
    # 16 fF, its edge took 132 ps, and the gates' setup time grew with it. In r17 one scan-enable
    # leaf of a combiner reached 82 pins, nearly all of them gate copies, and their SE pins saw
    # edges of up to 410 ps on the routed layout.
    set xs [lmap copy $placed { lindex $copy 1 }]
    set ys [lmap copy $placed { lindex $copy 2 }]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $placed] < 2 || $spread <= $enable_spread} continue
    foreach {pin suffix} {ENA enable SE scan_enable} {
        set source [[$gate findITerm $pin] getNet]
        if {$source eq "NULL"} { error "clock gate clone: [$gate getName]/$pin is unconnected" }
        set buffer [odb::dbInst_create $block $enable_master [$gate getName]_$suffix]
        set buffered [odb::dbNet_create $block [$gate getName]_${suffix}_net]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $buffered
        foreach copy $placed {
            [[lindex $copy 0] findITerm $pin] disconnect
            [[lindex $copy 0] findITerm $pin] connect $buffered
        }
        $buffer setLocation [expr {int([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
            [expr {int([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        $buffer setPlacementStatus PLACED
        incr enable_buffers
    }
}
puts "clock gate clone: [llength $gates] clock gates, $copies copies added, $enable_buffers enable and scan enable buffers"
