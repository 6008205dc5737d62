# The clock gate wrapper names the RVT ICG; the gates take LVT like the flops and the tree
# buffers, which also shortens their enable setup.
set db [ord::get_db]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(ICGx\w+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} {
        set lvt [$db findMaster ${base}_ASAP7_75t_L]
        if {$lvt eq "NULL" || ![$inst swapMaster $lvt]} { error "clock gates: [$inst getName] keeps its RVT cell" }
        incr gates
    }
}
puts "clock gates: $gates moved to LVT"

source [file join [file dirname [info script]] scan_replace.tcl]
