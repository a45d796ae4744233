# Power grid
set stage_settings {floorplan pdn}
source flow/open.tcl
open_stage floorplan
set block [ord::get_db_block]

# Join every supply pin to VDD or VSS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre an M5 pair in the clock corridor west of the keep-out
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {double([$core dx]) / $dbu}]
lassign $keepout_size keepout_width
set corridor_centre [expr {$core_width / 2 - $keepout_width / 2 - $keepout_halo - $clock_corridor / 2}]
set pair_width [expr {2 * [dict get $strap_m5 width] + [dict get $strap_m5 spacing]}]
set m5_offset [expr {fmod($corridor_centre - $pair_width / 2, [dict get $strap_m5 pitch])}]

# Build the block grid
define_pdn_grid -name block -voltage_domains CORE -pins M9
add_pdn_stripe -grid block -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
  -pitch [dict get $strap_m5 pitch] -offset $m5_offset
foreach layer {M8 M9} strap [list $strap_m8 $strap_m9] {
  add_pdn_stripe -grid block -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_core_ring
}
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_max_rows
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch $top_cut_pitch

# Reach the macros' M4 supply pins from the M5 straps that cross them
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Stop on any supply pin off the grid
check_supplies 1

save_stage pdn
