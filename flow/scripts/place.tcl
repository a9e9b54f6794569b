# Detailed placement

source flow/scripts/open.tcl
open_stage $build_dir/resize.odb

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

report_stage_timing place
write_db $build_dir/place.odb
