source [file join [file dirname [info script]] floorplan.tcl]

# The 288 pass-through flops are placed and fixed by script inside the l2_stage fence:
# OpenROAD's global placer misplaces a group this small (negative target density, and the
# resizer stops with RSZ-2008 on nets entering it). The flops stand in columns, ordered by
# the x of their pins, so each bit runs straight from its south pin to its north pin.
set block [ord::get_db_block]
set region [$block findRegion l2_stage]
if {$region eq "NULL"} { error "l2 stage: no fence" }
set fence [lindex [$region getBoundaries] 0]

set flops {}
foreach inst [$block getInsts] {
    if {![string match u_l2_stage.* [$inst getName]] || ![regexp {^S?DF} [[$inst getMaster] getName]]} continue
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> bit]} { error "l2 stage: no bit index in [$inst getName]" }
    set pin [$block findBTerm "l2_return_in\[$bit\]"]
    if {$pin eq "NULL"} { error "l2 stage: no port for bit $bit" }
    set box [[lindex [$pin getBPins] 0] getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] $bit $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

# free slots, column by column, in the rows inside the fence
set pitch [ord::microns_to_dbu $::floorplan::fence_column_pitch]
set width [[[lindex $flops 0 2] getMaster] getWidth]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]
        && [$box xMin] <= [$fence xMin] && [$box xMax] >= [$fence xMax]} {
        lappend rows $row
    }
}
set rows [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $rows]
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} { lappend taken [$inst getBBox] }
}
set slots {}
for {set x [$fence xMin]} {$x + $width <= [$fence xMax]} {incr x $pitch} {
    foreach row $rows {
        set y [[$row getBBox] yMin]
        set free 1
        foreach box $taken {
            if {[$box xMin] < $x + $width && $x < [$box xMax] && [$box yMin] < [[$row getBBox] yMax] && $y < [$box yMax]} {
                set free 0
                break
            }
        }
        if {$free} { lappend slots [list $x $y [$row getOrient]] }
    }
}
if {[llength $slots] < [llength $flops]} {
    error "l2 stage: [llength $flops] flops, [llength $slots] free slots in the fence"
}

foreach entry $flops slot [lrange $slots 0 [expr {[llength $flops] - 1}]] {
    lassign $slot x y orient
    set inst [lindex $entry 2]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
puts "l2 stage: [llength $flops] flops fixed in the fence"
