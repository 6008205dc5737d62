set aspect 1.5
set margin 2.16
set site_width 0.054
set row_height 0.27

set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$cell_area <= 0 || $macro_count != 9} {
    error "outline: expected standard cells and nine macros, found $cell_area um2 of cells and $macro_count macros"
}

# The outline was fixed at RTL freeze. It is the one that the rule (W - 2m)(1.5 W - 2m) = core
# area, with W rounded up to two sites, gave for the frozen RTL's synthesized area.
set width 148.392
set height 222.588
set core_width [expr {floor(($width - 2 * $margin) / $site_width + 1e-9) * $site_width}]
set core_height [expr {floor(($height - 2 * $margin) / $row_height + 1e-9) * $row_height}]
if {abs($height - $aspect * $width) > 1e-6} { error "outline: $width x $height is not 1.5 times as high as wide" }

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set record [open $::env(RESULTS_DIR)/outline.txt w]
puts $record [format "cells %.1f um2, macros %.1f um2, core %.1f um2" $cell_area $macro_area [expr {$core_width * $core_height}]]
puts $record "die $::env(DIE_AREA)"
puts $record "core $::env(CORE_AREA)"
close $record
puts [format "outline: cells %.1f um2, macros %.1f um2, die %s, core %s, utilization %.1f%%" \
    $cell_area $macro_area $::env(DIE_AREA) $::env(CORE_AREA) \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
