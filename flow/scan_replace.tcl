# scan twins, same CLK, D and QN; the first two stages of each reset synchronizer stay plain
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
set kept {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    if {[regexp {^SDF[HL]x} $master_name]} {
        error "scan: $name is a scan flop already"
    }
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge strength vt]} {
        if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
            error "scan: $name is a $master_name, which has no scan twin"
        }
        continue
    }
    if {[regexp {^u_(core|fabric)_reset\.s[12]\M} $name]} {
        lappend kept $name
        continue
    }

    set twin [$db findMaster SDF${edge}x${strength}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "scan: no scan twin for $master_name" }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    lappend scan_flops [list $name $inst]
    incr swapped
}

# SE and SI are tied low, 64 flops to a tie cell, until the chains are stitched by location
# after global placement (SCAN_STITCH_TCL), which connects scan_en and the chain order and
# takes the ties out. A net of scan_en to every flop before placement would only be
# buffered blind.
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set scan_flops [lmap entry [lsort -index 0 $scan_flops] { lindex $entry 1 }]
for {set first 0} {$first < [llength $scan_flops]} {incr first 64} {
    set name scan_tie_[expr {$first / 64}]
    set tie [odb::dbInst_create $block $tie_master $name]
    set net [odb::dbNet_create $block $name]
    [$tie findITerm $tie_pin] connect $net
    foreach inst [lrange $scan_flops $first [expr {$first + 63}]] {
        [$inst findITerm SE] connect $net
        [$inst findITerm SI] connect $net
    }
}

if {[llength $kept] != 4} {
    error "scan: expected the four synchronizer flops outside the chains, found [llength $kept]: $kept"
}
puts "scan: $swapped flops replaced by scan flops, kept [join $kept {, }]"
