source [file join [file dirname [info script]] floorplan.tcl]
namespace upvar ::floorplan m5_width m5_width m5_spacing m5_spacing m5_pitch m5_pitch m5_offset m5_offset \
    m6_width m6_width m6_spacing m6_spacing m6_pitch m6_pitch m6_offset m6_offset \
    m7_width m7_width m7_spacing m7_spacing m7_pitch m7_pitch m7_offset m7_offset \
    mesh_width mesh_width mesh_spacing mesh_spacing mesh_pitch mesh_pitch mesh_offset mesh_offset \
    east_strip east_strip

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: M1 and M2 rails, M5 and M6 straps, M8 and M9 mesh with the supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# M6 and M8 are both horizontal, so M7 straps join them. They stop short of the east strip,
# whose M7 tracks carry the pass-through.
set core [[ord::get_db_block] getCoreArea]
set span [expr {[ord::dbu_to_microns [$core dx]] - $east_strip - $m7_offset - 2 * $m7_width - $m7_spacing}]
set m7_straps [expr {int(floor($span / $m7_pitch)) + 1}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
    -number_of_straps $m7_straps
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

# Default via arrays break the cut spacing on V6 and the wire rules on V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their supply pins are M4 bars across the macro, reached by M5 straps
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64 fakeram_256x64} -voltage_domains CORE \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing -pitch [expr {$m5_pitch / 2}] -offset 0.9
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
