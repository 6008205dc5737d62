# The tree builder can leave a sink of a clock port's net unconnected: in r27 the clock pin of
# one gate copy (u_pair0.u_face_even.u_combiner.g_line[11].u_cg_line.u_icg_clone2) was on
# core_clk before the tree and on no net after it, and the tree's report counted 2,120 of
# 2,121 sinks. Each such pin is joined to the nearest leaf buffer of its clock's tree that
# already drives clock gates, and clock_balance.tcl then times it with the rest.
set block [ord::get_db_block]

# the port net at the root of a tree net, through the tree's buffers
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return [$net getName] }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set rejoined 0
foreach sink $::clock_port_sinks {
    lassign $sink name pin port
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "clock sinks: $name is gone after the tree" }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} continue
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance 0
    foreach buffer [$block getInsts] {
        if {![regexp {^clkbuf} [$buffer getName]]} continue
        set out [[$buffer findITerm Y] getNet]
        if {$out eq "NULL"} continue
        set drives_gates 0
        foreach load [$out getITerms] {
            if {[regexp {^ICG} [[[$load getInst] getMaster] getName]]} { set drives_gates 1; break }
        }
        if {!$drives_gates || [clock_root $out] ne $port} continue
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "clock sinks: no leaf buffer of $port for $name/$pin" }
    $iterm connect [[$best findITerm Y] getNet]
    puts "clock sinks: $name/$pin joined to [$best getName] ([ord::dbu_to_microns $best_distance] um away) on $port"
    incr rejoined
}
puts "clock sinks: [llength $::clock_port_sinks] sinks of the clock ports, $rejoined joined again after the tree"
