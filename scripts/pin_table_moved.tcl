# copy of the final layout with one pass-through output pin moved one track east
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set bterm [$block findBTerm "l2_return_out\[0\]"]
if {$bterm eq "NULL"} { error "pin table negative: no l2_return_out\[0\]" }
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [$layer getPitchX]
set moved [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
set status [$bpin getPlacementStatus]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$moved
$bpin setPlacementStatus $status
write_db $::env(MOVED_ODB)
puts "pin table negative: l2_return_out\[0\] moved by [ord::dbu_to_microns $shift] um on [$layer getName]"
