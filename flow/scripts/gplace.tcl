# Global placement

source flow/scripts/open.tcl
open_stage $build_dir/pdn.odb
exclude_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Spread the cells
set mode [expr {$timing_driven ? "-timing_driven" : ""}]
global_placement -density $place_density {*}$mode

write_db $build_dir/gplace.odb
report_stage_timing gplace
