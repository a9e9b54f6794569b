# Revision B trial at placement
# Run as: REVB_START=build/flow/place.odb REVB_OUT=dir openroad -no_init -exit flow/scripts/revb_trial.tcl
# The patch's edits are applied to revision A's placed database with the new gates at the mean of their
# neighbours, unlegalized, and each slot's stage-6 slack is read on placement estimates before and after.

source flow/scripts/open.tcl
set build_dir $::env(REVB_OUT)
set report $build_dir/reports/revb_trial.txt
file delete -force $report
open_stage $::env(REVB_START)
set block [ord::get_db_block]
set db [ord::get_db]

proc stage6_slack {} {
  set stage6 [dict create]
  foreach cell [all_registers] {
    set name [get_full_name $cell]
    if {[regexp {slot[^0-9.]*([0-9]+)[^.]*\.} $name -> slot] && [regexp {u_bit_timing|u_frame_decoder} $name]} {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "D"} { dict lappend stage6 $slot $pin }
      }
    }
  }
  set slacks {}
  foreach slot [lsort -integer [dict keys $stage6]] {
    set paths [find_timing_paths -corner slow -path_delay max -to [dict get $stage6 $slot] -group_path_count 1]
    lappend slacks $slot [format %.3f [get_property [lindex $paths 0] slack]]
  }
  return $slacks
}

proc find_net {name} {
  set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} { set net [$::block findNet $name] }
  return $net
}

proc net_named {name} {
  set net [find_net $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block [string map {[ \\[ ] \\]} $name]] }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Time revision A
estimate_parasitics -placement
foreach {slot slack} [stage6_slack] { report_figure $report a_stage6_slot${slot}_slack_ns $slack }

# Apply the edits
set edits [dict create move {} cell {} pin {} flop {}]
set file [open $build_dir/revb_edits.txt]
while {[gets $file line] >= 0} {
  set words [split [string trim $line] " "]
  dict lappend edits [lindex $words 0] [lrange $words 1 end]
}
close $file
foreach move [dict get $edits move] {
  lassign $move name target
  set net [find_net $name]
  if {$net eq "NULL"} { error "no net $name" }
  set new [net_named $target]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $new
    }
  }
}
set new_cells {}
foreach cell [dict get $edits cell] {
  lassign $cell name master
  lappend new_cells [odb::dbInst_create $block [$db findMaster $master] $name]
}
foreach pin [dict get $edits pin] {
  lassign $pin name term net
  [[$block findInst $name] findITerm $term] connect [net_named $net]
}
foreach flop [dict get $edits flop] {
  lassign $flop name q d reset sibling
  set inst [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] [string map {[ \\[ ] \\]} $name]]
  set twin [$block findInst $sibling]
  [$inst findITerm D] connect [net_named $d]
  [$inst findITerm Q] connect [net_named $q]
  [$inst findITerm RESET_B] connect [net_named $reset]
  [$inst findITerm CLK] connect [[$twin findITerm CLK] getNet]
  foreach term {SCE SCD} { [$inst findITerm $term] connect [[$twin findITerm SCE] getNet] }
  set twin_box [$twin getBBox]
  $inst setLocation [$twin_box xMin] [$twin_box yMin]
  $inst setPlacementStatus PLACED
}

# Place each new gate at the mean of its placed neighbours, a few passes
foreach inst $new_cells {
  $inst setLocation 0 0
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ([$neighbour getPlacementStatus] eq "NONE" && $pass == 0)} continue
        lassign [centre $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
}

# Time revision B
estimate_parasitics -placement
foreach {slot slack} [stage6_slack] { report_figure $report b_stage6_slot${slot}_slack_ns $slack }
report_checks -corner slow -path_delay max -through [get_pins revb_s*/*] -fields {fanout cap slew} -digits 3 >> $report
write_db $build_dir/trial.odb

# Repair on placement estimates, with no margin, and time revision B again
exclude_cells
repair_design
catch {repair_timing -setup -setup_margin 0 -skip_last_gasp}
foreach {slot slack} [stage6_slack] { report_figure $report b_repaired_stage6_slot${slot}_slack_ns $slack }
report_figure $report b_repaired_wns_ns [format %.3f [worst_slack -corner slow -max]]
