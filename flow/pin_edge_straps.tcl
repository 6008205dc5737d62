source [file join [file dirname [info script]] floorplan.tcl]

# The core grid's M5 straps and their via stacks down to the rails stand every 5.4 um, and
# where one falls in the channel in front of an SRAM's pin edge, its landing pads on M3 and
# M4 fence off the tracks by which some 200 pins leave the edge. Detailed routing then found
# no path to some pins (run r04). The straps are cut between the macro's halo and the far
# side of its hold channel; the rails there are fed from the other straps of the channel.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set reach [expr {$halo_x + [ord::microns_to_dbu [expr {$::floorplan::hold_channel + 0.5}]]}]
set m5 [$tech findLayer M5]

# The line SRAMs only: a tail SRAM faces the 9 um tail channel, whose short rails have no
# other strap to feed them.
set regions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    lappend regions [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $halo_y}] [$box xMin] [expr {[$box yMax] + $halo_y}]]
}

proc inside {box region} {
    lassign $region x1 y1 x2 y2
    return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

set cut_wires 0
set cut_vias 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            foreach region $regions {
                if {![inside $box $region]} continue
                lassign $region x1 y1 x2 y2
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    if {[[$via getTopLayer] getRoutingLevel] > 5 || [[$via getBottomLayer] getRoutingLevel] < 2} break
                    odb::dbSBox_destroy $box
                    incr cut_vias
                    break
                }
                set level [[$box getTechLayer] getRoutingLevel]
                if {$level == 3 || $level == 4} {
                    # landing pads of the stacks
                    odb::dbSBox_destroy $box
                    break
                }
                if {[$box getTechLayer] ne $m5 || [$box getDX] > [$box getDY]} break
                set type [$box getWireShapeType]
                set bottom [$box yMin]
                set top [$box yMax]
                set left [$box xMin]
                set right [$box xMax]
                odb::dbSBox_destroy $box
                if {$bottom < $y1} { odb::dbSBox_create $swire $m5 $left $bottom $right $y1 $type }
                if {$top > $y2} { odb::dbSBox_create $swire $m5 $left $y2 $right $top $type }
                incr cut_wires
                break
            }
        }
    }
}
puts "pin edge straps: $cut_wires M5 straps and $cut_vias via stacks cut in front of [llength $regions] SRAMs"
