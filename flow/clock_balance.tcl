# After the tree: an entry buffer at each clock port, delay buffers on early leaf nets until
# every leaf lies within the window below the latest register of its clock, and each SRAM
# clocked through a buffer of its own from the ungated tree, below the earliest register.
set block [ord::get_db_block]
set db [ord::get_db]
set window 60.0
set sram_early 70.0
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

# a buffer that takes over every load of a net
proc buffer_loads {block master net name x y} {
    set buffer [odb::dbInst_create $block $master $name]
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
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

# early leaves
for {set round 1} {$round <= 4} {incr round} {
    set early {}
    dict for {clock leaves} [register_leaves $block] {
        set latest [tcl::mathfunc::max {*}[lmap leaf $leaves { lindex $leaf 2 }]]
        set floor [expr {$latest - $window}]
        set count 0
        foreach leaf $leaves {
            if {[lindex $leaf 1] < $floor} {
                lappend early [lindex $leaf 0]
                incr count
            }
        }
        set latest_$clock $latest
        puts [format "clock balance: round %d, %s latest %.1f ps, %d leaf nets below %.1f ps" $round $clock $latest $count $floor]
    }
    if {![llength $early]} break
    foreach net $early {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { error "clock balance: leaf net [$net getName] has no driver" }
        set box [[$driver getInst] getBBox]
        buffer_loads $block $buffer_master $net clock_delay_[incr added] [$box xMin] [$box yMin]
    }
    estimate_parasitics -placement
}

# SRAM clocks: a net of the ungated tree whose driver switches about one buffer delay ahead of
# the target, nearest to the SRAM's clock pin. The SRAM inputs need about 50 ps of hold, and
# their hold buffers crowded the pin edge of the SRAMs in the channels between the columns,
# where the router found no path to some pins. An SRAM clock 70 ps before the latest
# register, below the window of the registers, takes most of that hold need away.
proc ungated {net} {
    set name [$net getName]
    if {[dict exists $::clock_ungated $name]} { return [dict get $::clock_ungated $name] }
    set result 0
    if {[llength [$net getBTerms]]} {
        set result 1
    } else {
        set driver [net_driver $net]
        if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            set result [ungated [[[$driver getInst] findITerm A] getNet]]
        }
    }
    dict set ::clock_ungated $name $result
    return $result
}
set ::clock_ungated {}

set target [expr {$latest_core_clk - $sram_early}]
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![ungated $net]} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set arrival [pin_arrival [$driver getInst] [[$driver getMTerm] getName]]
    if {$arrival < $target - $buffer_delay - 25.0 || $arrival > $target - $buffer_delay} continue
    set box [[$driver getInst] getBBox]
    lappend candidates [list $net [$box xMin] [$box yMin] $arrival]
}
puts [format "clock balance: SRAM target %.1f ps, %d candidate nets" $target [llength $candidates]]
if {![llength $candidates]} { error "clock balance: no ungated clock net ahead of the SRAM target" }

set srams {}
foreach entry $::sram_clock_pins {
    lassign $entry inst pin
    dict lappend srams [$inst getName] $pin
}
dict for {name pins} $srams {
    set inst [$block findInst $name]
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
    if {!$found} { error "clock balance: no shape for $name/[lindex $pins 0]" }
    set best ""
    set best_distance 1e18
    foreach candidate $candidates {
        lassign $candidate net x y arrival
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $candidate
        }
    }
    lassign $best net x y arrival
    set buffer [odb::dbInst_create $block $buffer_master clock_sram_[incr added]]
    set clock_net [odb::dbNet_create $block clock_sram_[set added]_net]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $clock_net
    foreach pin $pins { [$inst findITerm $pin] connect $clock_net }
    $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] - [ord::microns_to_dbu 2.0]}] $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "clock balance: %s from %s (%.1f ps, %.1f um away)" $name [$net getName] $arrival \
        [ord::dbu_to_microns $best_distance]]
}
estimate_parasitics -placement

dict for {name pins} $srams {
    set inst [$block findInst $name]
    foreach pin $pins {
        puts [format "clock balance: %s/%s at %.1f ps" $name $pin [pin_arrival $inst $pin]]
    }
}

# Clock-pin slew: a leaf driver whose registers see a slow edge is sized up. Sign-off holds the
# slew at every register's clock pin to 60 ps at the typical corner, and this session reads
# the slow one, which is a few picoseconds slower.
set slew_limit 50.0
set strong_master [$db findMaster BUFx24_ASAP7_75t_SL]
for {set round 1} {$round <= 3} {incr round} {
    set slow_nets {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set slew [get_property [get_pins "[$inst getName]/CLK"] slew_max_rise]
        if {$slew > $slew_limit} { dict set slow_nets [[$inst findITerm CLK] getNet] $slew }
    }
    puts "clock balance: round $round, [dict size $slow_nets] clock nets with register slew over $slew_limit ps"
    if {![dict size $slow_nets]} break
    dict for {net slew} $slow_nets {
        set driver [net_driver $net]
        set driver_inst [$driver getInst]
        if {[[$driver_inst getMaster] getName] ne [$strong_master getName]} {
            $driver_inst swapMaster $strong_master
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
        set sibling [odb::dbInst_create $block $strong_master clock_split_[incr added]]
        set sibling_net [odb::dbNet_create $block clock_split_[set added]_net]
        $sibling_net setSigType CLOCK
        [$sibling findITerm A] connect [[$driver_inst findITerm A] getNet]
        [$sibling findITerm Y] connect $sibling_net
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
    }
    estimate_parasitics -placement
}
