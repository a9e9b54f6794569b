# Global route

source flow/scripts/open.tcl
open_stage $build_dir/post_cts.odb 1
exclude_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Leave room on the crowded lower layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
set congestion $build_dir/reports/congestion.rpt
file delete -force $congestion
pin_access
global_route -congestion_report_file $congestion -verbose

# Repair antennas with diodes and reroute their nets
repair_antennas -iterations 5 -ratio_margin 30
detailed_placement
check_placement -verbose

write_db $build_dir/groute.odb

report_stage_timing groute global_routing
