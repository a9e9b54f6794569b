# Detailed route

source flow/scripts/open.tcl
open_stage $build_dir/groute.odb 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Fill the rows
# Decap cells are left out because they break Metal1 spacing (M1.b) beside some cells.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route
set violations $build_dir/reports/route_drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer \
  -verbose 1
check_antennas -report_file $build_dir/reports/route_antennas.rpt

write_db $build_dir/route.odb
write_def $build_dir/route.def
report_stage_timing route
