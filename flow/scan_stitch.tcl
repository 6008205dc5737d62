set block [ord::get_db_block]

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {}
}

# clock domain of a net, traced back through buffers, inverters and clock gates to a port
proc clock_root {net} {
    if {[dict exists $::scan_clock_roots $net]} { return [dict get $::scan_clock_roots $net] }
    set driver [driver_of $net]
    if {$driver eq ""} { error "scan: clock net [$net getName] has no driver" }
    lassign $driver kind what
    if {$kind eq "port"} {
        set root $what
    } else {
        set inst [$what getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set input CLK
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set input A
        } else {
            error "scan: clock net [$net getName] is driven by [$inst getName] ($master)"
        }
        set root [clock_root [[$inst findITerm $input] getNet]]
    }
    dict set ::scan_clock_roots $net $root
    return $root
}
set ::scan_clock_roots {}

# flops by domain, with their placed centres
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFLx} [[$inst getMaster] getName]]} {
        error "scan: [$inst getName] is clocked on the falling edge and needs a lockup stage"
    }
    if {![regexp {^SDFHx} [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} { error "scan: [$inst getName] is not placed" }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} { error "scan: [$inst getName] has no clock" }
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch -- [clock_root $clock_net] {
        core_clk { lappend core_flops $entry }
        fabric_clk { lappend fabric_flops $entry }
        default { error "scan: [$inst getName] is clocked from [clock_root $clock_net]" }
    }
}
if {![llength $core_flops] || ![llength $fabric_flops]} {
    error "scan: [llength $core_flops] core and [llength $fabric_flops] fabric flops"
}

# Chains 0 to 6 share the core_clk flops in bands of equal count, south to north, and chain 7
# takes every fabric_clk flop. A chain runs out along every other strip of its band, starting
# with the strip nearest its scan ports, and back along the strips between, so that both of
# its ends lie on the west edge close to the ports. Strips of eight rows gave the shortest
# chains on the first placement.
proc serpentine {flops strip_height port_y} {
    set flops [lsort -integer -index 2 $flops]
    set bottom [lindex $flops 0 2]
    set top [lindex $flops end 2]
    set strips [expr {max(2, 2 * round(($top - $bottom) / (2.0 * $strip_height)))}]
    set pitch [expr {max(1.0, double($top - $bottom + 1) / $strips)}]
    set keyed {}
    foreach entry $flops {
        lassign $entry inst x y
        set strip [expr {min($strips - 1, int(($y - $bottom) / $pitch))}]
        if {abs($port_y - $top) < abs($port_y - $bottom)} {
            set strip [expr {$strips - 1 - $strip}]
        }
        set visit [expr {$strip % 2 ? $strips - 1 - $strip / 2 : $strip / 2}]
        set key [expr {$visit % 2 ? -$x : $x}]
        lappend keyed [list $visit $key $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed { lindex $entry 2 }]
}

# Flops behind one clock gate sit on one branch of the tree, while neighbouring branches can
# arrive tens of picoseconds apart, and a flop-to-flop shift path has no logic to absorb that.
# Within each window of consecutive flops along the serpentine, the flops of one gated group
# are therefore kept together, at the mean position of its members in the window, so that
# only the joins between groups need hold buffers. The window bounds the length of a shift
# hop: grouping over a whole band gave hops of 100 um that the flops' x1 outputs could not
# drive. Flops on the ungated clock keep their own positions.
proc group_by_gate {order window} {
    set result {}
    for {set first 0} {$first < [llength $order]} {incr first $window} {
        set sums {}
        set groups {}
        set position 0
        set slice [lrange $order $first [expr {$first + $window - 1}]]
        foreach inst $slice {
            set net [[$inst findITerm CLK] getNet]
            set group [expr {[lindex [driver_of $net] 0] eq "port" ? $inst : [$net getName]}]
            dict lappend sums $group $position
            lappend groups $group
            incr position
        }
        set keyed {}
        foreach inst $slice group $groups {
            set members [dict get $sums $group]
            lappend keyed [list [expr {double([tcl::mathop::+ {*}$members]) / [llength $members]}] $inst]
        }
        foreach entry [lsort -real -index 0 $keyed] { lappend result [lindex $entry 1] }
    }
    return $result
}

# height of a chain's scan_in and scan_out pins
proc port_height {block chain} {
    set sum 0
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        incr sum [expr {[$box yMin] + [$box yMax]}]
    }
    return [expr {$sum / 4}]
}

set core_chains 7
set strip_height [ord::microns_to_dbu 2.16]
set group_window 32
set chains {}
set core_flops [lsort -integer -index 2 $core_flops]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    set band [lrange $core_flops $first $last]
    lappend chains [list $chain core_clk [group_by_gate [serpentine $band $strip_height [port_height $block $chain]] $group_window]]
}
set fabric_order [group_by_gate [serpentine $fabric_flops $strip_height [port_height $block $core_chains]] $group_window]
lappend chains [list $core_chains fabric_clk $fabric_order]

# A synchronizer's first stage is followed by its own second stage, so that its output
# reaches no other flop, and never ends a chain, where it would drive scan_out.
set firsts {}
foreach entry $chains {
    foreach inst [lindex $entry 2] {
        if {[string match *meta_q* [$inst getName]]} { lappend firsts $inst }
    }
}
foreach first $firsts {
    set prefix [string range [$first getName] 0 [expr {[string first meta_q [$first getName]] - 1}]]
    set partners {}
    set ordered {}
    foreach entry $chains {
        lassign $entry chain clock flops
        foreach inst $flops {
            if {$inst eq $first} { set first_clock $clock }
            if {$inst ne $first && [string first $prefix [$inst getName]] == 0} {
                lappend partners $inst
                set partner_clock $clock
            }
        }
    }
    if {[llength $partners] != 1} { error "scan: [$first getName] has [llength $partners] second stages" }
    set partner [lindex $partners 0]
    if {$partner_clock ne $first_clock} { error "scan: [$first getName] and [$partner getName] differ in clock" }
    foreach entry $chains {
        lassign $entry chain clock flops
        set flops [lsearch -all -inline -not -exact $flops $partner]
        set position [lsearch -exact $flops $first]
        if {$position >= 0} { set flops [linsert $flops [expr {$position + 1}] $partner] }
        lappend ordered [list $chain $clock $flops]
    }
    set chains $ordered
}
foreach entry $chains {
    if {[string match *meta_q* [[lindex $entry 2 end] getName]]} {
        error "scan: chain [lindex $entry 0] ends on [[lindex $entry 2 end] getName]"
    }
}

# net behind an input's port buffers
proc behind_buffers {net} {
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} { return $net }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm Y] getNet]
    }
}

# a buffer beside a port's pin, as the flow gives every other port
proc port_buffer {block name port} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set pin [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [$core xMin] $y
    $inst setPlacementStatus PLACED
    return $inst
}

set enable_net [behind_buffers [[$block findBTerm scan_en] getNet]]

# stitch
set map_path [expr {[info exists ::env(SCAN_CHAINS_FILE)] ? $::env(SCAN_CHAINS_FILE) : "$::env(RESULTS_DIR)/scan_chains.txt"}]
set map [open $map_path w]
puts $map "# scan chains in shift order, from scan_in to scan_out; generated by flow/scan_stitch.tcl"
set lengths {}
set wire 0
foreach entry $chains {
    lassign $entry chain clock flops
    puts $map "chain $chain $clock [llength $flops]"
    lappend lengths [llength $flops]

    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $previous
    }
    set previous [behind_buffers $previous]
    if {![llength [$previous getITerms]]} {
        set buffer [port_buffer $block scan_in_buffer_$chain $in_port]
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block scan_chain_${chain}_in]
        [$buffer findITerm Y] connect $previous
    }
    set index 0
    foreach inst $flops {
        foreach pin {SE SI} { [$inst findITerm $pin] disconnect }
        [$inst findITerm SE] connect $enable_net
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_$index"]
            $output connect $previous
        }
        puts $map [string map {\\ {}} [$inst getName]]
        if {$index} {
            set wire [expr {$wire + abs([[$inst getBBox] xMin] - [[$previous_flop getBBox] xMin]) + abs([[$inst getBBox] yMin] - [[$previous_flop getBBox] yMin])}]
        }
        set previous_flop $inst
        incr index
    }

    # the RTL ties scan_out low, behind a port buffer or none
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set sink $out_port
    set net [$out_port getNet]
    while {1} {
        if {$net eq "NULL"} { error "scan: scan_out\[$chain\] is not tied low" }
        lassign [driver_of $net] kind driver
        if {$kind ne "pin"} { error "scan: scan_out\[$chain\] is not tied low" }
        set cell [[$driver getInst] getMaster]
        if {[regexp {^TIE} [$cell getName]]} break
        if {![regexp {^BUF} [$cell getName]]} {
            error "scan: scan_out\[$chain\] is driven by [[$driver getInst] getName] ([$cell getName])"
        }
        set sink [[$driver getInst] findITerm A]
        set net [$sink getNet]
    }
    set tie [$driver getInst]
    if {$sink eq $out_port} {
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
            $driver disconnect
            set port_net $net
        } else {
            $out_port disconnect
            set port_net [odb::dbNet_create $block scan_chain_${chain}_out]
            $out_port connect $port_net
        }
        set buffer [port_buffer $block scan_out_buffer_$chain $out_port]
        [$buffer findITerm Y] connect $port_net
        set sink [$buffer findITerm A]
    } else {
        $sink disconnect
    }
    $sink connect $previous
    set tie_net [$driver getNet]
    if {$tie_net eq "NULL"} {
        odb::dbInst_destroy $tie
    } elseif {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}
close $map

# ties that held SE and SI low until now
set ties {}
foreach inst [$block getInsts] {
    if {[string match scan_tie_* [$inst getName]]} { lappend ties $inst }
}
foreach tie $ties {
    foreach iterm [$tie getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] == 0} continue
        if {[llength [$net getITerms]] != 1} { error "scan: [$net getName] still has loads" }
        odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $tie
}

# Scan enable tree: nearby SE pins share a buffer at their centre, and nearby buffers the next
# level up, so that repair starts from a tree that follows the placement. Left to repair alone,
# the 22,000 loads of scan_en came out 20 ps short of the flow's one-period bound.
proc bisect {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
    set ys [lsort -integer [lmap item $items { lindex $item 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set items [lsort -integer -index $axis $items]
    set half [expr {[llength $items] / 2}]
    return [concat [bisect [lrange $items 0 [expr {$half - 1}]] $size] [bisect [lrange $items $half end] $size]]
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
set loads {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
set level 0
set tree_buffers 0
while {[llength $loads] > 8} {
    set drivers {}
    set index 0
    foreach group [bisect $loads [expr {$level ? 12 : 24}]] {
        set x [expr {int([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group])}]
        set y [expr {int([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group])}]
        set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_${level}_$index]
        set left [expr {min(max($x - [$buffer_master getWidth] / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
        set bottom [expr {min(max($y - [$buffer_master getHeight] / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
        $buffer setLocation $left $bottom
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block scan_enable_${level}_$index]
        [$buffer findITerm Y] connect $net
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $enable_net
        lappend drivers [list $x $y [$buffer findITerm A]]
        incr index
    }
    set loads $drivers
    incr tree_buffers $index
    incr level
}

puts "scan: [llength $chains] chains of [join $lengths {, }] flops, [llength $ties] ties removed, map in $map_path"
puts "scan: [format %.0f [ord::dbu_to_microns $wire]] um between flops in chain order"
puts "scan: enable tree of $tree_buffers buffers in $level levels"
