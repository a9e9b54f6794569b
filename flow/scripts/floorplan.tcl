# Floorplan

source flow/scripts/open.tcl
open_stage $synth_dir/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports
set report $build_dir/reports/floorplan.txt
file delete -force $report

# Remove ABC's buffers
remove_buffers

# Count the synthesized cells
set cells 0
set flops 0
set macros 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  incr cells
  if {[$master isSequential]} { incr flops }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set count_file $build_dir/reports/synth_cells.txt
file delete -force $count_file
report_figure $count_file synth_cells $cells
report_figure $count_file synth_flops $flops
report_figure $count_file synth_macros $macros
report_figure $count_file synth_cell_area_um2 [format %.0f $cell_area]

# Swap flops for scan flops
# This must come before the power grid, because scan_replace crashes on IHP once the grid is built.
scan_replace

# Give every tied pin its own tie cell
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# Sum the areas to place
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
report_figure $report scan_cell_area_um2 [format %.0f $cell_area]
report_figure $report macro_area_um2 [format %.0f $macro_area]

# Size the L
# The core is the die's L inset on every edge, so its area is (W - 2i)(H - 2i) - nw nh W H with W = a H.
# The outline is frozen at the height that the first netlist's cells needed at the starting utilization, so a
# later netlist keeps the floorplan, pins, macro rows and grid; the height it would need is only reported.
set needed [expr {($cell_area + $macro_area) / $utilization}]
set a [expr {$aspect_ratio * (1.0 - $notch_width * $notch_height)}]
set b [expr {-2.0 * $core_inset * ($aspect_ratio + 1.0)}]
set c [expr {4.0 * $core_inset * $core_inset - $needed}]
report_figure $report needed_die_height_um \
  [expr {ceil((-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a) / 2.0) * 2.0}]
set height $die_height
set width [expr {$aspect_ratio * $height}]
set notch_x [expr {$width * (1.0 - $notch_width)}]
set notch_y [expr {$height * (1.0 - $notch_height)}]
set i $core_inset
set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $i $i [expr {$width - $i}] $i [expr {$width - $i}] [expr {$notch_y - $i}] \
  [expr {$notch_x - $i}] [expr {$notch_y - $i}] [expr {$notch_x - $i}] [expr {$height - $i}] $i [expr {$height - $i}]]
initialize_floorplan -die_area $die -core_area $core -site $site

# Measure the L-shaped core by its rows
set core_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_area [expr {$core_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
report_figure $report die_width_um $width
report_figure $report die_height_um $height
report_figure $report notch_width_um [expr {$width - $notch_x}]
report_figure $report notch_height_um [expr {$height - $notch_y}]
report_figure $report core_area_um2 [format %.0f $core_area]
report_figure $report utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Lay routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

write_db $build_dir/floorplan.odb
