# Clock nets are routed on M5 and above, while the platform estimates every clock wire at an
# average of 51 mohm/um; M5 has 19.
set_wire_rc -clock -layer M5

# The tree builder would cluster the SRAM clock pins with the clock gates and balance them to
# the flops. They are taken off here and joined early in the window after the tree is built,
# because the SRAM inputs need hold margin that a late clock would take away.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "clock tree: [$inst getName] has an unconnected clock pin" }
        lappend ::sram_clock_pins [list $inst [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# clock gates: SLVT copies among their registers
source [file join [file dirname [info script]] clock_gate_clone.tcl]

# every clock pin on a clock port's net, which the tree builder must keep on its tree
set ::clock_port_sinks {}
foreach port {core_clk fabric_clk} {
    set net [[ord::get_db_block] findNet $port]
    if {$net eq "NULL"} { error "clock tree: no net $port" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend ::clock_port_sinks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $port]
    }
}
