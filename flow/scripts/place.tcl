# Detailed placement

source flow/scripts/open.tcl
open_stage $build_dir/resize.odb

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check that every rail reaches its cells
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/place.odb
report_stage_timing place
