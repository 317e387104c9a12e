# Power grid: rails, straps up to M7, M8 and M9 mesh, macro grids

source [file dirname [info script]]/load.tcl
load_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 1.0

# M8 and M9 mesh
# Straps alternate VDD and VSS at the mesh step over the whole core, with a pair centred on the
# first bump column and row, so that every bump patch holds at least three straps of its own
# net. The offset counts from the core edge to the first strap's centre line.
set mesh_pitch [expr {2 * $mesh_step}]
set m9_offset [expr {fmod($bump_offset - $mesh_step / 2 - $core_left, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_step - $mesh_width}] \
  -pitch $mesh_pitch -offset $m9_offset -starts_with POWER
set m8_offset [expr {fmod($bump_offset - $mesh_step / 2 - $core_bottom, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_step - $mesh_width}] \
  -pitch $mesh_pitch -offset $m8_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand closer than the deck's via spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the deck's wide-metal via rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The SRAMs have their rails on M4 and block M1 to M4, so M5 straps cross them at a finer
# pitch and take their current up to the core grid's M6.
define_pdn_grid -name macros -macro -cells {fakeram.*} -grid_over_boundary -voltage_domains CORE \
  -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo] -starts_with POWER
add_pdn_stripe -grid macros -layer M5 -width $m5_width -pitch $macro_m5_pitch -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

save_stage pdn
