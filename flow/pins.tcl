source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# ports matching a pattern, grouped by bus and in bit order
proc bus_bits {block pattern} {
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            lappend found [list $base $bit $name]
        } else {
            lappend found [list $name 0 $name]
        }
    }
    set found [lsort -dictionary -index 0 [lsort -integer -index 1 $found]]
    return [lmap entry $found { lindex $entry 2 }]
}

proc pin_names {block patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [bus_bits $block $pattern]
        if {![llength $matched]} { error "pins: no port matches $pattern" }
        lappend names {*}$matched
    }
    return $names
}

proc layer_width {tech name} {
    return [ord::dbu_to_microns [[$tech findLayer $name] getWidth]]
}

# west edge, south to north: vertex stream, core reset and test, AXI, fabric clock, AHB
set west [pin_names $block {
    vtx_data* vtx_valid vtx_ready
    core_rst_n test_mode scan_en scan_in* scan_out*
    axi_aw* axi_w* axi_b*
    fabric_clk fabric_rst_n ahb_* irq
}]

# The core clock enters at mid-height, level with the tree's root at the centre of the core.
# From the old place beside the vertex stream the wire to the root took 67 ps at SS (r13).
set west [linsert $west [expr {[llength $west] / 2}] core_clk]
set m4_pitch 0.048
set m4_offset 0.012
set first_track [expr {int(ceil(($core_bottom + 1.0 - $m4_offset) / $m4_pitch))}]
set last_track [expr {int(floor(($core_top - 1.0 - $m4_offset) / $m4_pitch))}]
set step [expr {($last_track - $first_track) / ([llength $west] - 1)}]
if {$step < 2} { error "pins: [llength $west] west pins do not fit the edge" }
set spare [expr {($last_track - $first_track) - $step * ([llength $west] - 1)}]
set track [expr {$first_track + $spare / 2}]
set m4_width [layer_width $tech M4]
foreach name $west {
    place_pin -pin_name $name -layer M4 -location [list 0 [expr {$m4_offset + $track * $m4_pitch}]] \
        -pin_size [list 0.24 $m4_width] -force_to_die_boundary
    incr track $step
}

# l2 pass-through: in on the south edge, out on the north edge, bit i of both at one x
# and layer, even bits on M5 and odd bits on M7, in the east strip clear of the M5 straps
proc clear_of_m5_straps {x width core_left} {
    namespace upvar ::floorplan m5_width m5_width m5_spacing m5_spacing m5_pitch m5_pitch m5_offset m5_offset strap_clearance strap_clearance
    # pdngen places the first strap's centre at the offset
    set phase [expr {fmod($x - $core_left - $m5_offset + $m5_width / 2, $m5_pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $m5_pitch}] }
    set pair [expr {2 * $m5_width + $m5_spacing}]
    return [expr {$phase - $width / 2 > $pair + $strap_clearance && $phase + $width / 2 < $m5_pitch - $strap_clearance}]
}

set strip_left [expr {$core_right - $::floorplan::east_strip + $::floorplan::l2_pin_inset}]
set strip_right [expr {$core_right - $::floorplan::l2_pin_inset}]
set l2_in [pin_names $block {l2_return_in*}]
set l2_out [pin_names $block {l2_return_out*}]
if {[llength $l2_in] != [llength $l2_out]} { error "pins: l2_return_in and l2_return_out differ in width" }
set half [expr {[llength $l2_in] / 2}]

foreach {layer offset pitch} {M5 0.012 0.048 M7 0.016 0.064} {
    set width [layer_width $tech $layer]
    set columns {}
    for {set x [expr {$offset + ceil(($strip_left - $offset) / $pitch) * $pitch}]} {$x <= $strip_right} {set x [expr {$x + $pitch}]} {
        if {$layer ne "M5" || [clear_of_m5_straps $x $width $core_left]} { lappend columns $x }
    }
    if {[llength $columns] < $half} { error "pins: $half columns needed on $layer, [llength $columns] free" }
    set every [expr {double([llength $columns]) / $half}]
    for {set k 0} {$k < $half} {incr k} {
        set bit [expr {2 * $k + ($layer eq "M7")}]
        set x [lindex $columns [expr {int($k * $every)}]]
        place_pin -pin_name [lindex $l2_in $bit] -layer $layer -location [list $x 0] \
            -pin_size [list $width 0.24] -force_to_die_boundary
        place_pin -pin_name [lindex $l2_out $bit] -layer $layer -location [list $x $die_height] \
            -pin_size [list $width 0.24] -force_to_die_boundary
    }
}

# every port must have a place by now
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
        error "pins: [$bterm getName] has no place"
    }
}
