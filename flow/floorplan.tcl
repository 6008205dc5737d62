# floorplan dimensions in um, shared by the pin, macro and grid scripts and the floorplan check
namespace eval ::floorplan {
    # strips
    variable west_strip 30.0
    variable east_strip 20.0

    # sram columns in each pair band, east to west: tail, odd face, even face
    variable east_gap 1.08
    variable tail_channel 9.0
    variable face_channel 20.0
    variable hold_channel 4.0

    # l2 stage fence, centred in the east strip at mid-height, with flop columns on a pitch
    # of two flop widths
    variable fence_width 16.2
    variable fence_height 13.5
    variable fence_column_pitch 2.7

    # l2 pin columns stay this far inside the east strip
    variable l2_pin_inset 1.0

    # lower grid: M5 and M6 strap pairs
    variable m5_width 0.12
    variable m5_spacing 0.072
    variable m5_pitch 5.4
    variable m5_offset 0.3
    variable m6_width 0.288
    variable m6_spacing 0.096
    variable m6_pitch 5.4
    variable m6_offset 0.513

    # upper grid: M7 straps west of the east strip, M8 and M9 mesh
    # The mesh straps stay under the deck's 2 um limit on M8 and M9 width, so the mesh
    # gets its metal from the pitch.
    variable m7_width 0.544
    variable m7_spacing 0.32
    variable m7_pitch 10.8
    variable m7_offset 2.7
    variable mesh_width 1.8
    variable mesh_spacing 1.6
    variable mesh_pitch 7.2
    variable mesh_offset 3.0

    # a signal column keeps this distance from a supply strap
    variable strap_clearance 0.2
}
