# One round of the timing ECO on a routed design, from $eco_in to $eco_out
# Repairs setup, hold, slew and capacitance on extracted parasitics, gives the changed nets new guides by an
# incremental global route, and routes again on the guides: the nets that the repair did not touch follow the
# guides of the routed design, so the repair is judged on routes that keep their course.

source flow/scripts/open.tcl
source flow/scripts/eco_drivers.tcl
source flow/scripts/delay_lines.tcl
source flow/scripts/old_delay_lines.tcl
source flow/scripts/clock_trim.tcl
open_stage $build_dir/$eco_in.odb 1
exclude_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set report $build_dir/reports/$eco_out.txt
file delete -force $report

# Margins of the repair
# Setup keeps 0.15 ns because a new net's placement estimate is shorter than its route; hold keeps 0.05 ns for
# the difference between this stage's extraction and sign-off's.
set eco_setup_margin 0.15
set eco_hold_margin 0.05

# A pin more than 0.1 ns ahead of its 0.8 ns lead gets delay buffers, which leaves it within the window of 0.2 ns
set sram_trim_deadband 0.1

# Registers more than 0.23 ns ahead of the latest get delay buffers, against the 300 ps bound of clk skew. Each
# round routes every net again, which has moved the spread by up to 20 ps.
set register_trim_window 0.23
set register_trim_guard 0.03

# Stage 6 keeps 0.6 ns of setup slack in every slot for the revision B clamp (specification, stage 6)
set stage6_required_ns 0.6

# Revision B's rounds need more than the reserve at stage 6: its ECO on the first routed trial of this grade
# left stage 6 short after the patch and ended 0.027 ns under setup with 64 cells in hand, and the grade's plan
# asks for about 1.0 ns of stage-6 slack in revision A. The repair therefore aims 0.25 ns above the reserve.
set stage6_headroom_ns 0.25

# The chip's fill over the block, in account
# The chip fills the block at chip finishing with the kit's patterns at 1.0 um between metal fill shapes, 0.7 um
# on Metal2 (integration notes), and both revisions must keep setup and hold with that fill tied to ground. Each round
# repairs on the extraction of a copy of its input with that fill in it (flow/scripts/fill_copy.sh, the fill
# trial's fill), and times its result both without the fill, as delivered, and with it.
set eco_fill_spacing_um "1.0 Metal2=0.7"

# Revision A's rounds take out the delay lines that earlier stages' repairs left (revision B's keep every cell)
set eco_old_delay_lines 1

# Extract a routed database as sign-off does, each corner in a session of its own, and read both
proc extract_corners {database prefix} {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec env EXTRACT_DB=$database EXTRACT_SPEF=${prefix}_$corner.spef EXTRACT_FACTOR=$factor \
      openroad -no_init -threads $::threads -exit flow/scripts/extract.tcl >@ stdout 2>@ stderr
  }
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Extract a copy of a routed database with the chip's fill in it, and read both corners
# The copy and its extraction are made again only when the database's content differs from the one they were
# made of (the md5 stamp), so that a round's start reuses the last round's figures on the same database.
proc extract_filled {name} {
  set database $::build_dir/$name.odb
  set prefix $::build_dir/${name}_fill
  set md5 [lindex [exec md5sum $database] 0]
  set stamp ${prefix}_spef.md5
  set made 0
  if {[file exists $stamp] && [file exists ${prefix}_slow.spef] && [file exists ${prefix}_fast.spef]} {
    set handle [open $stamp]
    set made [expr {[string trim [read $handle]] eq $md5}]
    close $handle
  }
  if {!$made} {
    file delete -force $stamp
    exec env FILL_SPACING_UM=$::eco_fill_spacing_um flow/scripts/fill_copy.sh $database $::build_dir/$name.def \
      $prefix >@ stdout 2>@ stderr
    foreach {corner factor} {slow 1.12 fast 0.88} {
      exec env EXTRACT_DB=${prefix}_ground.odb EXTRACT_SPEF=${prefix}_$corner.spef EXTRACT_FACTOR=$factor \
        openroad -no_init -threads $::threads -exit flow/scripts/extract.tcl >@ stdout 2>@ stderr
    }
    set handle [open $stamp w]
    puts $handle $md5
    close $handle
  } else {
    puts "eco: the fill copy of $database is up to date ($stamp)"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Report the figures that decide the repair
proc report_extracted {prefix} {
  set figures [dict create \
    wns_ns [worst_slack -corner slow -max] \
    tns_ns [total_negative_slack -corner slow -max] \
    hold_wns_ns [worst_slack -corner fast -min] \
    hold_wns_slow_ns [worst_slack -corner slow -min] \
    slew_violations [sta::max_slew_violation_count] \
    capacitance_violations [sta::max_capacitance_violation_count]]
  dict for {name value} $figures {
    report_figure $::report ${prefix}_$name [expr {[string is integer $value] ? $value : [format %.3f $value]}]
  }
  return $figures
}

# Each net's pins with their cells' masters and places
# A net whose list changes is one that the repair touched.
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend list [list [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# The D pins of every slot's stage-6 registers (bit timing and frame decoder)
proc stage6_pins {} {
  set pins {}
  foreach cell [all_registers] {
    set name [get_full_name $cell]
    if {[regexp {slot[^0-9.]*[0-9]+[^.]*\.} $name] && [regexp {u_bit_timing|u_frame_decoder} $name]} {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "D"} { lappend pins $pin }
      }
    }
  }
  return $pins
}

# Take the fill out and note every cell and net as routed
remove_fillers
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set pins_before [net_pins]
global_route -start_incremental

# Placement estimates stand for the nets that the repair creates or changes; the extraction stands for the rest.
# Both are read after the fill is taken out: an edit after the estimate leaves the resizer's parasitics
# inconsistent (EST-0104).
estimate_parasitics -placement
extract_corners $build_dir/$eco_in.odb $build_dir/$eco_in
report_extracted ${eco_in}_extracted

# Plan the register clock trim on the extraction without fill, on which the skew is judged
set register_pads [plan_register_trim $report $eco_out $register_trim_window $register_trim_guard]
extract_filled $eco_in
report_extracted ${eco_in}_filled

# Bring the registers of clk within the skew bound
pad_registers $report $eco_out $register_pads

# Bring the SRAM clock pins back into their lead window on the extracted routes
trim_clocks $report $eco_out $sram_trim_deadband $sram_clock_lead

# Take out the delay lines that earlier repairs left on the routed design (flow/scripts/old_delay_lines.tcl)
if {$eco_old_delay_lines} {
  report_figure $report ${eco_out}_old_delay_line_buffers [remove_old_delay_lines]
  report_figure $report ${eco_out}_old_unlined_wns_ns [format %.3f [worst_slack -corner slow -max]]
}

# Run one repair, and go on with what it did if it stops
# On a database routed by an earlier round, rebuffering can stop on a net whose global route it cannot follow
# (RSZ-0074). The edits made before the stop stand; the stop is reported as a figure.
proc repair {name args} {
  if {[catch {{*}$args} message]} {
    report_figure $::report ${::eco_out}_${name}_stopped [list $message]
  }
}

# Repair on the extracted parasitics
# Buffers are never removed: removing one merges two routed nets into a wire that detailed routing cannot read
# (DRT-1010).
repair design repair_design -slew_margin $slew_margin -cap_margin $cap_margin
strengthen_drivers $report $eco_out
repair setup repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_last_gasp

# Give stage 6 its own margin: a maximum delay of the period less the margin makes repair_timing see each
# stage-6 endpoint short by that much more, with uncertainty, pessimism removal and setup time counted as in
# the clock's own check. It starts at clk, so that the listed crossings and the reset ports keep their own
# exceptions. The exception stands for this repair only.
set stage6 [stage6_pins]
set period [get_property [get_clocks clk] period]
set_max_delay [expr {$period - $stage6_required_ns - $stage6_headroom_ns - $eco_setup_margin}] \
  -from [get_clocks clk] -to $stage6
report_figure $report ${eco_out}_stage6_tightened_wns_ns [format %.3f [worst_slack -corner slow -max]]
repair stage6 repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_last_gasp
unset_path_exceptions -setup -from [get_clocks clk] -to $stage6
report_figure $report ${eco_out}_repaired_wns_ns [format %.3f [worst_slack -corner slow -max]]

# Remove the delay lines that this round's setup repair strung
set lines [remove_delay_lines $cells]
report_figure $report ${eco_out}_delay_line_buffers $lines
report_figure $report ${eco_out}_unlined_wns_ns [format %.3f [worst_slack -corner slow -max]]
repair hold repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal

# Legalize only the new and resized cells: every other cell is locked where it stands, then released
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route every signal net again on its guides
# The nets whose pins changed or moved get new guides from the incremental global route; every other net keeps
# the guides that the routed design was made from, so its new route follows the old one. Keeping the other
# wires is not possible: detailed routing misreads some routed wires as diagonal (DRT-1010), on nets that the
# repair did not touch.
set changed 0
set pins_after [net_pins]
dict for {name list} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $list} {
    incr changed
  }
}
report_figure $report ${eco_out}_changed_nets $changed
report_figure $report ${eco_out}_new_cells [expr {[llength [$block getInsts]] - [dict size $cells]}]
global_route -end_incremental -congestion_report_file $build_dir/reports/${eco_out}_congestion.rpt
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set violations $build_dir/reports/${eco_out}_drc.rpt
set route_args [list -output_drc $violations -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/reports/${eco_out}_antennas.rpt

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/$eco_out.odb
write_def $build_dir/$eco_out.def
write_verilog $build_dir/$eco_out.v

# Time the result on its own extraction, which leaves each corner's SPEF beside the database, and then with the
# chip's fill in account
extract_corners $build_dir/$eco_out.odb $build_dir/$eco_out
report_extracted ${eco_out}_extracted
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
extract_filled $eco_out
report_extracted ${eco_out}_filled
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
