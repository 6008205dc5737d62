# After the tree: an entry buffer at each clock port, delay buffers on early leaf nets until
# every leaf lies within the window below the latest register of its clock, stronger drivers
# on slow leaves, and each SRAM clocked through a buffer of its own from the ungated tree,
# ahead of the registers.
set block [ord::get_db_block]
set db [ord::get_db]
set window 60.0
set buffer_delay 25.0
set buffer_master [$db findMaster BUFx12_ASAP7_75t_SL]
set entry_master [$db findMaster BUFx24_ASAP7_75t_SL]
set added 0

proc pin_arrival {inst pin} {
    return [expr {[get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise] * 1.0}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# a buffer that takes over every load of a net, or only its registers
proc buffer_loads {block master net name x y {registers_only 0}} {
    set buffer [odb::dbInst_create $block $master $name]
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {$registers_only && ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
        $iterm disconnect
        $iterm connect $delayed
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# leaf nets by clock, with the earliest and latest arrival at their registers
proc register_leaves {block} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set result {}
    dict for {net insts} $leaves {
        set clocks [get_property [get_pins "[[lindex $insts 0] getName]/CLK"] clocks]
        if {[llength $clocks] != 1} { error "clock balance: [$net getName] is reached by [llength $clocks] clocks" }
        set earliest 1e9
        set latest -1e9
        foreach inst $insts {
            set arrival [pin_arrival $inst CLK]
            set earliest [expr {min($earliest, $arrival)}]
            set latest [expr {max($latest, $arrival)}]
        }
        dict lappend result [get_name [lindex $clocks 0]] [list $net $earliest $latest]
    }
    return $result
}

set_propagated_clock [all_clocks]

# The outside driver of a clock port would otherwise drive the wire to the tree's root, which
# cost about 120 ps at the slow corner.
foreach port {core_clk fabric_clk} {
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set y [expr {min(max(([$box yMin] + [$box yMax] - [$entry_master getHeight]) / 2, [$core yMin]), [$core yMax] - [$entry_master getHeight])}]
    buffer_loads $block $entry_master [$bterm getNet] ${port}_entry [$core xMin] $y
}
estimate_parasitics -placement

# Clock-pin slew: a driver whose registers see a slow edge is sized up, before the leaves are
# balanced. Sign-off holds the slew at every register's clock pin to 60 ps at the typical
# corner, and this session reads the slow one, which is a few picoseconds slower. A gate copy
# is sized up as well: in r18 the copies kept their size, 421 of their nets stayed over 50 ps
# here, and 104 register pins behind copies of 3 to 41 registers spread over 40 to 60 um came
# out between 60 and 67 ps at TT on the routed layout. The gate sizes up to x5 have the same
# clock pin. A copy still slow at x5 is split rather than sized to ICGx8DC, whose enable needs
# 20 to 40 ps more setup time at SS: in r20 a combiner's skid gate at x8DC missed setup at its
# enable by 0.5 ps after the flavour swaps. The clock pins of the gate copies are not measured
# here: in r19 sizing their leaf buffers to BUFx24 slowed the trunk.
set slew_limit 50.0
set strong_master [$db findMaster BUFx24_ASAP7_75t_SL]
set gate_sizes {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set rounds 6
for {set round 1} {$round <= $rounds + 1} {incr round} {
    set slow_nets {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set slew [get_property [get_pins "[$inst getName]/CLK"] slew_max_rise]
        if {$slew > $slew_limit} { dict set slow_nets [[$inst findITerm CLK] getNet] $slew }
    }
    puts "clock balance: round $round, [dict size $slow_nets] clock nets with register slew over $slew_limit ps"
    if {![dict size $slow_nets]} break
    if {$round > $rounds} {
        error "clock balance: [dict size $slow_nets] clock nets still over $slew_limit ps: [join [lmap net [dict keys $slow_nets] { $net getName }] {, }]"
    }
    set counts {sized 0 split 0}
    dict for {net slew} $slow_nets {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { error "clock balance: clock net [$net getName] has no driver" }
        set driver_inst [$driver getInst]
        set driver_master [[$driver_inst getMaster] getName]
        set gate [string match ICG* $driver_master]
        if {$gate} {
            set size [lsearch -exact $gate_sizes $driver_master]
            if {$size < 0} { error "clock balance: gate copy [$driver_inst getName] has cell $driver_master" }
            if {$size < [llength $gate_sizes] - 1} {
                $driver_inst swapMaster [$db findMaster [lindex $gate_sizes [incr size]]]
                dict incr counts sized
                continue
            }
        } elseif {$driver_master ne [$strong_master getName]} {
            $driver_inst swapMaster $strong_master
            dict incr counts sized
            continue
        }

        # a strong driver that is still slow has too much wire: a sibling takes the far half
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
        set xs [lmap load $loads { lindex $load 1 }]
        set ys [lmap load $loads { lindex $load 2 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set loads [lsort -integer -index $axis $loads]
        set far [lrange $loads [expr {[llength $loads] / 2}] end]
        if {$gate} {
            set sibling [odb::dbInst_create $block [$driver_inst getMaster] [$driver_inst getName]_split[incr added]]
            foreach pin {CLK ENA SE} {
                set source [[$driver_inst findITerm $pin] getNet]
                if {$source eq "NULL"} { error "clock balance: [$driver_inst getName]/$pin is unconnected" }
                [$sibling findITerm $pin] connect $source
            }
            set output GCLK
        } else {
            set sibling [odb::dbInst_create $block $strong_master clock_split_[incr added]]
            [$sibling findITerm A] connect [[$driver_inst findITerm A] getNet]
            set output Y
        }
        set sibling_net [odb::dbNet_create $block clock_split_[set added]_net]
        $sibling_net setSigType CLOCK
        [$sibling findITerm $output] connect $sibling_net
        set sum_x 0
        set sum_y 0
        foreach load $far {
            lassign $load iterm x y
            $iterm disconnect
            $iterm connect $sibling_net
            incr sum_x $x
            incr sum_y $y
        }
        $sibling setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $sibling setPlacementStatus PLACED
        dict incr counts split
    }
    puts "clock balance: round $round, [dict get $counts sized] drivers sized up, [dict get $counts split] split"
    estimate_parasitics -placement
}

# early leaves
# A leaf is delayed as a whole, so one that also holds a register near the latest arrival is
# left as it is: a delay there would move the latest register up and the window with it. A
# leaf still below the window after the last round stops the flow.
set rounds 4
for {set round 1} {$round <= $rounds + 1} {incr round} {
    set early {}
    set stuck {}
    dict for {clock leaves} [register_leaves $block] {
        set latest [tcl::mathfunc::max {*}[lmap leaf $leaves { lindex $leaf 2 }]]
        set floor [expr {$latest - $window}]
        set count [expr {[llength $early] + [llength $stuck]}]
        foreach leaf $leaves {
            lassign $leaf net earliest leaf_latest
            if {$earliest >= $floor} continue
            if {$leaf_latest + $buffer_delay > $latest || $round > $rounds} {
                lappend stuck [format "%s (%.1f to %.1f ps)" [$net getName] $earliest $leaf_latest]
            } else {
                lappend early $net
            }
        }
        set latest_$clock $latest
        puts [format "clock balance: round %d, %s latest %.1f ps, %d leaf nets below %.1f ps" $round $clock $latest \
            [expr {[llength $early] + [llength $stuck] - $count}] $floor]
    }
    if {[llength $stuck]} { error "clock balance: leaf nets below the window: [join $stuck {, }]" }
    if {![llength $early]} break
    foreach net $early {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { error "clock balance: leaf net [$net getName] has no driver" }
        set box [[$driver getInst] getBBox]
        # A delay buffer as strong as the driver, so that the loads keep their edge. Only the
        # registers move behind it, so that gate copies and buffers on the leaf keep their
        # arrival: in r28's first start two leaves were delayed with all their loads, the latest
        # register moved up by 22 ps, and every later round moved it by as much again.
        set master $buffer_master
        if {[regexp {^BUFx24} [[[$driver getInst] getMaster] getName]]} { set master $strong_master }
        set others [llength [lsearch -all -inline -not -regexp [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }] {^(SDF|DFF)}]]
        buffer_loads $block $master $net clock_delay_[incr added] [$box xMin] [$box yMin] 1
        puts "clock balance: registers of [$net getName] delayed, [expr {$others - 1}] other cells left on it"
    }
    estimate_parasitics -placement
}

# SRAM clocks
# Each SRAM is clocked through a buffer of its own, placed at its clock pins and tapped from a
# net of the ungated core clock tree within 60 um. The SRAM inputs need about 50 ps of hold,
# and their hold buffers crowded the pin edge of the SRAMs, where the router found no path to
# some pins, so the SRAM clocks sit 40 to 70 ps ahead of the latest register. The routed
# layout adds about 10 ps: r18's SRAM clocks, 73 ps ahead at this stage, came out 82 ps ahead
# at SS, over the 80 ps skew limit. Each arrival is
# measured at the SRAM pin after its buffer is placed: in r15 a fixed 25 ps from tap to pin
# left every SRAM clock among the latest registers, because the buffer with the SRAM's 25 fF
# clock pins and its wire took about 60 ps.
proc ungated {net} {
    set name [$net getName]
    if {[dict exists $::clock_ungated $name]} { return [dict get $::clock_ungated $name] }
    set result 0
    if {[llength [$net getBTerms]]} {
        set result [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
    } elseif {![string match clock_sram_* $name]} {
        set driver [net_driver $net]
        if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            set result [ungated [[[$driver getInst] findITerm A] getNet]]
        }
    }
    dict set ::clock_ungated $name $result
    return $result
}

set latest [tcl::mathfunc::max {*}[lmap leaf [dict get [register_leaves $block] core_clk] { lindex $leaf 2 }]]
set sram_low [expr {$latest - 70.0}]
set sram_high [expr {$latest - 40.0}]
set sram_target [expr {($sram_low + $sram_high) / 2}]
set sram_reach [ord::microns_to_dbu 60.0]

set srams {}
foreach entry $::sram_clock_pins {
    lassign $entry inst pin
    dict lappend srams [$inst getName] $pin
}
set ::sram_buffers {}

# ungated core clock nets within reach of a pin, best predicted arrival first
proc sram_taps {block pin_x pin_y reach want} {
    set ::clock_ungated {}
    set taps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![ungated $net]} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set box [[$driver getInst] getBBox]
        set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
        if {$distance > $reach} continue
        set arrival [pin_arrival [$driver getInst] [[$driver getMTerm] getName]]
        lappend taps [list $net [expr {round(abs($arrival - $want) / 5.0)}] $distance $arrival]
    }
    return [lsort -integer -index 1 [lsort -integer -index 2 $taps]]
}

# tap, then an optional delay buffer, then the SRAM's own buffer at its clock pins; delayed is
# 0 for none, 1 for a BUFx4f and 2 for the weaker BUFx2, which takes longer
proc sram_connect {block name pins net delayed} {
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
    set inst [$block findInst $name]
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
    set x [expr {$pin_x - [$master getWidth] - [ord::microns_to_dbu 2.0]}]
    if {![dict exists $::sram_buffers $name]} {
        set index [dict size $::sram_buffers]
        set buffer [odb::dbInst_create $block $master clock_sram_$index]
        set clock_net [odb::dbNet_create $block clock_sram_${index}_net]
        $clock_net setSigType CLOCK
        [$buffer findITerm Y] connect $clock_net
        foreach pin $pins { [$inst findITerm $pin] connect $clock_net }
        $buffer setLocation $x $pin_y
        $buffer setPlacementStatus PLACED
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] clock_sram_delay_$index]
        set delay_net [odb::dbNet_create $block clock_sram_delay_${index}_net]
        $delay_net setSigType CLOCK
        [$delay findITerm Y] connect $delay_net
        $delay setLocation [expr {$x - [[$delay getMaster] getWidth]}] $pin_y
        $delay setPlacementStatus PLACED
        dict set ::sram_buffers $name [list $buffer $delay]
    }
    lassign [dict get $::sram_buffers $name] buffer delay
    [$buffer findITerm A] disconnect
    [$delay findITerm A] disconnect
    if {$delayed} {
        $delay swapMaster [[ord::get_db] findMaster [expr {$delayed == 2 ? "BUFx2_ASAP7_75t_SL" : "BUFx4f_ASAP7_75t_SL"}]]
        [$delay findITerm A] connect $net
        [$buffer findITerm A] connect [[$delay findITerm Y] getNet]
    } else {
        [$buffer findITerm A] connect $net
    }
}

proc sram_arrival {block name pins} {
    set inst [$block findInst $name]
    return [tcl::mathfunc::max {*}[lmap pin $pins { pin_arrival $inst $pin }]]
}

# first pick, with the 60 ps from tap to pin that r15 measured
dict for {name pins} $srams {
    lassign [[[$block findInst $name] findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
    if {!$found} { error "clock balance: no shape for $name/[lindex $pins 0]" }
    set taps [sram_taps $block $pin_x $pin_y $sram_reach [expr {$sram_target - 60.0}]]
    if {![llength $taps]} { error "clock balance: no core clock net within reach of $name" }
    sram_connect $block $name $pins [lindex $taps 0 0] 0
    dict set sram_taps_used $name [lindex $taps 0]
}
estimate_parasitics -placement

# An SRAM outside its window tries other taps, without a delay buffer and with one of two
# strengths, ranked by the delay measured from its first tap. Each is timed after it is
# connected, and the best is kept. The taps of the tree come in steps of 10 to 40 ps. In r29's
# first start the BUFx4f added 13 ps (233.4 to 246.4 ps), and the tail SRAM of pair 0 ended
# 0.9 ps ahead of its window, so the BUFx2 is tried as well.
set delay_estimates {0.0 13.0 25.0}
dict for {name pins} $srams {
    set arrival [sram_arrival $block $name $pins]
    if {$arrival >= $sram_low && $arrival <= $sram_high} continue
    lassign [dict get $sram_taps_used $name] net rank distance tap_arrival
    set offset [expr {$arrival - $tap_arrival}]
    lassign [[[$block findInst $name] findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
    set tries {}
    foreach delayed {0 1 2} {
        foreach tap [sram_taps $block $pin_x $pin_y $sram_reach [expr {$sram_target - $offset - [lindex $delay_estimates $delayed]}]] {
            lassign $tap tap_net rank distance
            lappend tries [list $tap_net $delayed $rank $distance]
        }
    }
    set tries [lsort -integer -index 2 [lsort -integer -index 3 $tries]]
    set best [list $net 0 [expr {abs($arrival - $sram_target)}]]
    set delayed 0
    foreach try [lrange $tries 0 14] {
        lassign $try net delayed
        sram_connect $block $name $pins $net $delayed
        estimate_parasitics -placement
        set arrival [sram_arrival $block $name $pins]
        puts [format "clock balance: %s tried from %s%s, %.1f ps" $name [$net getName] [lindex {"" " with a BUFx4f delay" " with a BUFx2 delay"} $delayed] $arrival]
        set miss [expr {abs($arrival - $sram_target)}]
        if {$miss < [lindex $best 2]} { set best [list $net $delayed $miss] }
        if {$arrival >= $sram_low && $arrival <= $sram_high} break
    }
    if {[lrange $best 0 1] ne [list $net $delayed]} {
        sram_connect $block $name $pins {*}[lrange $best 0 1]
        estimate_parasitics -placement
    }
}

# unused delay buffers
dict for {name buffers} $::sram_buffers {
    lassign $buffers buffer delay
    if {[[$delay findITerm A] getNet] ne "NULL"} continue
    set delay_net [[$delay findITerm Y] getNet]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
    dict set ::sram_buffers $name [list $buffer NULL]
}
estimate_parasitics -placement

set outside 0
dict for {name pins} $srams {
    set arrival [sram_arrival $block $name $pins]
    lassign [dict get $::sram_buffers $name] buffer delay
    set net [[$buffer findITerm A] getNet]
    if {$delay ne "NULL"} { set net [[$delay findITerm A] getNet] }
    set inside [expr {$arrival >= $sram_low && $arrival <= $sram_high}]
    if {!$inside} { incr outside }
    puts [format "clock balance: %s at %.1f ps from %s%s" $name $arrival [$net getName] [expr {$inside ? "" : ", outside"}]]
}
if {$outside} { error [format "clock balance: %d SRAM clocks outside %.1f to %.1f ps" $outside $sram_low $sram_high] }
