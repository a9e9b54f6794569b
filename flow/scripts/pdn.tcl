# Power grid

source flow/scripts/open.tcl
open_stage $build_dir/pins.odb
set block [ord::get_db_block]

# Connect supplies, the SRAMs' included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the core grid
# The block's supply pins are its TopMetal1 straps, and TopMetal2 is left to the chip grid. Metal5 straps run
# along the middle of a row, 14 rows apart, so that none covers a rail. A strap over a rail gets a via stack
# along its whole length, which walls off Metal2 to Metal4, and one over a rail of the other net cuts that
# rail's vias to TopMetal1 (PDN-0179).
define_pdn_grid -name core -pins $top_supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
  -spacing [expr {$metal5_strap_pitch / 2.0 - $metal5_strap_width}] -offset $metal5_strap_offset
add_pdn_stripe -grid core -layer $top_supply_layer -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
  -spacing [expr {$topmetal1_strap_pitch / 2.0 - $topmetal1_strap_width}] -offset $topmetal1_strap_offset
add_pdn_connect -grid core -layers [list Metal1 $top_supply_layer]
add_pdn_connect -grid core -layers [list Metal5 $top_supply_layer]

# Cross each SRAM's Metal4 supply pins with Metal5
define_pdn_grid -name sram -macro -cells [list $sram_sp $sram_tp] -halo $halo_other_sides
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_strap_width -pitch 15.0 -spacing 5.3 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $top_supply_layer]

pdngen

write_db $build_dir/pdn.odb
