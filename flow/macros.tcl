source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.054
set row_height 0.27
namespace upvar ::floorplan east_strip east_strip east_gap east_gap tail_channel tail_channel \
    face_channel face_channel fence_width fence_width fence_height fence_height

proc find_macro {block name master} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "macros: no instance $name" }
    if {[[$inst getMaster] getName] ne $master} { error "macros: $name is a [[$inst getMaster] getName], not a $master" }
    return $inst
}

proc snap {value origin step} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Every SRAM keeps R0, which puts its pins on the west edge facing the logic that drives it.
# Rows stop a halo short of each macro, and a soft blockage in front of the pins keeps the
# placer's logic back so that hold buffers find room there later.
# The SRAM pins are 24 nm squares on M4, whose tracks repeat every 48 nm. A macro whose y is
# on the row grid but off the M4 grid has every pin between two tracks, and detailed routing
# found no path to some of them (runs r04 and r05). Rows (0.27 um) and M4 tracks (0.048 um)
# meet every 2.16 um.
proc place_sram {inst x y core_left core_bottom} {
    set x [snap $x $core_left 0.054]
    set y [snap $y $core_bottom 2.16]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set halo $::env(MACRO_ROWS_HALO_X)
    create_blockage -region [list [expr {$x - $halo - $::floorplan::hold_channel}] $y [expr {$x - $halo}] [expr {$y + $height}]] -soft
    return $x
}

# pair bands, south to north: +X/-X, +Y/-Y, +Z/-Z
set band_height [expr {($core_top - $core_bottom) / 3.0}]
set east_edge [expr {$core_right - $east_strip - $east_gap}]
for {set pair 0} {$pair < 3} {incr pair} {
    set tail [find_macro $block u_pair$pair.u_tails.u_ram.u_macro fakeram_256x64]
    set odd [find_macro $block u_pair$pair.u_face_odd.u_combiner.u_lines.u_macro fakeregfile_128x64]
    set even [find_macro $block u_pair$pair.u_face_even.u_combiner.u_lines.u_macro fakeregfile_128x64]
    set band_bottom [expr {$core_bottom + $pair * $band_height}]

    set tail_width [ord::dbu_to_microns [[$tail getMaster] getWidth]]
    set tail_height [ord::dbu_to_microns [[$tail getMaster] getHeight]]
    set line_width [ord::dbu_to_microns [[$odd getMaster] getWidth]]
    set line_height [ord::dbu_to_microns [[$odd getMaster] getHeight]]

    set x [place_sram $tail [expr {$east_edge - $tail_width}] [expr {$band_bottom + ($band_height - $tail_height) / 2}] $core_left $core_bottom]
    set x [place_sram $odd [expr {$x - $tail_channel - $line_width}] [expr {$band_bottom + ($band_height - $line_height) / 2}] $core_left $core_bottom]
    place_sram $even [expr {$x - $face_channel - $line_width}] [expr {$band_bottom + ($band_height - $line_height) / 2}] $core_left $core_bottom
}

set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros }
}
if {$macros != 9} { error "macros: $macros macros in the netlist, nine placed" }

# The pass-through flops are fenced at mid-height of the east strip (l2_stage.tcl places
# them after the taps). Only they are fenced, so the rest of the strip stays open to port,
# clock and hold buffers.
set fence_left [snap [expr {$core_right - ($east_strip + $fence_width) / 2}] $core_left $site_width]
set fence_bottom [snap [expr {($core_bottom + $core_top - $fence_height) / 2}] $core_bottom $row_height]
set region [odb::dbRegion_create $block l2_stage]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $fence_left] [ord::microns_to_dbu $fence_bottom] \
    [ord::microns_to_dbu [expr {$fence_left + $fence_width}]] [ord::microns_to_dbu [expr {$fence_bottom + $fence_height}]]
puts "macros: nine SRAMs placed"
