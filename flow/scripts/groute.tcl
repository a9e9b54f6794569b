# Global route

source flow/scripts/open.tcl
source flow/scripts/delay_lines.tcl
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
# Global routing may end with a few overflowing edges in the corridors between the west arm and the rest (20 in
# trial p5, in 16 gcells of the inner-corner gap and the west channel); detailed routing resolves them or the
# routing and DRC checks of sign-off fail. The overflow is written to the congestion report and the log.
global_route -congestion_report_file $congestion -verbose -allow_congestion

# Repair slew, capacitance and fanout on the routed lengths, then setup
# Nets that leave the west arm detour through the west channel and the inner-corner gap, which placement
# cannot see. Each repair legalizes its cells and reroutes only the nets that moved. Hold is repaired after
# the tree and on the extracted routing, not here: global-route parasitics put some clock leaves up to
# 0.7 ns later than extraction does, and the hold buffers that follow cost setup.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion

estimate_parasitics -global_routing
set cells [cell_names]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
remove_delay_lines $cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion

# Repair antennas with diodes and reroute their nets
repair_antennas -iterations 5 -ratio_margin 30
detailed_placement
check_placement -verbose

# Route every net again: after an overflowing incremental route the router keeps no routes for the parasitics
global_route -congestion_report_file $congestion -allow_congestion

write_db $build_dir/groute.odb

report_stage_timing groute global_routing
