# Revision B engineering change on revision A's routed database
# Run as: REVB_START=db REVB_OUT=dir openroad -no_init -exit flow/scripts/revb_patch.tcl

source flow/scripts/open.tcl
source flow/scripts/eco_drivers.tcl
source flow/scripts/delay_lines.tcl
source flow/scripts/held_nets.tcl
set build_dir $::env(REVB_OUT)
set start_db $::env(REVB_START)
set report $build_dir/reports/revb.txt
file mkdir $build_dir/reports
file delete -force $report

# Limits of the change
set cell_limit 400
set leaf_sink_limit 6
set displacement_limit_um 60.0

# Take the extraction procedures from the timing ECO's round
# The round's file also runs a round, so only its procedures are read.
set round_file [open flow/scripts/eco_round.tcl]
set round_text [read $round_file]
close $round_file
set chunk ""
foreach line [split $round_text "\n"] {
  append chunk $line "\n"
  if {![info complete $chunk]} continue
  if {[regexp {^proc (extract_corners|report_extracted|net_pins) } $chunk]} {
    eval $chunk
  }
  set chunk ""
}

open_stage $start_db 1
exclude_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Each slot's worst stage-6 setup slack at the slow corner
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
  set slacks [dict create]
  foreach slot [lsort -integer [dict keys $stage6]] {
    set paths [find_timing_paths -corner slow -path_delay max -to [dict get $stage6 $slot] -group_path_count 1]
    dict set slacks $slot [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  return $slacks
}

# Time revision A on its own extraction, kept from an earlier run of the same database
estimate_parasitics -placement
set fresh 1
foreach corner {slow fast} {
  set spef $build_dir/start_$corner.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $start_db]} { set fresh 0 }
}
if {$fresh} {
  foreach corner {slow fast} { read_spef -corner $corner $build_dir/start_$corner.spef }
} else {
  extract_corners $start_db $build_dir/start
}
set before [report_extracted start]
set slack_before [stage6_slack]
dict for {slot slack} $slack_before {
  report_figure $report start_stage6_slot${slot}_slack_ns $slack
}

# Note every cell as it stands
set cells_before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER}} continue
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Take the fill out and start an incremental global route
remove_fillers
global_route -start_incremental
set pins_before [net_pins]

# The gates whose outputs drive nothing
proc dead_cells {} {
  set dead {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isSequential] || [string match sg13g2_tie* $name] ||
        [string match sg13g2_antenna* $name] || [string match sg13g2_fill* $name] || [string match *gcp* $name]} continue
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} { set used 1 }
      foreach other [$net getITerms] {
        if {$other ne $iterm} { set used 1 }
      }
    }
    if {$outputs && !$used} { lappend dead $inst }
  }
  return $dead
}
set dead_before [dict create]
foreach inst [dead_cells] { dict set dead_before [$inst getName] 1 }

# The database keeps the brackets of flattened names escaped, and those of bus bits as they are
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} { set inst [$::block findInst $name] }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [escaped $name]]
  if {$net eq "NULL"} { set net [$::block findNet $name] }
  return $net
}

# Find or make a net
proc net_named {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [escaped $name]]
  }
  return $net
}

# Read the edits
set edits [dict create move {} cell {} pin {} flop {}]
set file [open $build_dir/revb_edits.txt]
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} continue
  set words [split $line " "]
  dict lappend edits [lindex $words 0] [lrange $words 1 end]
}
close $file

# Move the loads of each carried signal to the patch, before the patch's own pins join the same nets
set moved_loads 0
foreach move [dict get $edits move] {
  lassign $move name target
  set net [find_net $name]
  if {$net eq "NULL"} { error "no net $name to move" }
  set new [net_named $target]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $new
    incr moved_loads
  }
}
puts "revb: moved $moved_loads loads"

# Add the patch's cells and connect them
set new_cells {}
set new_names {}
foreach cell [dict get $edits cell] {
  lassign $cell name master
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend new_cells $inst
  lappend new_names $name
}
foreach pin [dict get $edits pin] {
  lassign $pin name term net
  set inst [find_inst $name]
  if {$inst eq "NULL"} { error "no cell $name" }
  set iterm [$inst findITerm $term]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect [net_named $net]
}

# Add the jump-width flops on their sibling's reset
set new_flops {}
foreach flop [dict get $edits flop] {
  lassign $flop name q d reset sibling
  set inst [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] [escaped $name]]
  [$inst findITerm D] connect [net_named $d]
  [$inst findITerm Q] connect [net_named $q]
  [$inst findITerm RESET_B] connect [net_named $reset]
  set sibling_inst [find_inst $sibling]
  if {$sibling_inst eq "NULL"} { error "no register $sibling" }
  lappend new_flops [list $inst $sibling_inst]
}
report_figure $report revb_patch_cells [llength $new_cells]
report_figure $report revb_new_flops [llength $new_flops]

# Sweep the gates that the change left without a load, until none is left
# Flops, ties, clock gates, diodes and the gates that had no load in revision A already stay. The sweep runs
# before anything is placed, so that the sites that it frees beside stage 6 take new cells.
set removed {}
while {1} {
  set dead {}
  foreach inst [dead_cells] {
    if {![dict exists $dead_before [$inst getName]]} { lappend dead $inst }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    lappend removed [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend nets [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
  }
}
report_figure $report revb_cells_removed [llength $removed]
set new_cells {}
foreach name $new_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { lappend new_cells $inst }
}
set out [open $build_dir/reports/revb_removed.txt w]
puts $out [join $removed "\n"]
close $out
global_connect

# Place a cell's centre at a point
proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Join each new flop to the nearest leaf of its configuration gate with room
# A leaf is a net of the gate's tree that clocks registers; its sinks are the loads that are not tree buffers.
proc clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend pins $iterm }
  }
  return $pins
}

proc gate_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]] &&
        ![string match sg13g2_inv* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
}

proc leaves_of {gate} {
  set leaves [dict create]
  set stack [list [[$gate findITerm GCLK] getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
        lappend stack [[$inst findITerm [expr {[string match sg13g2_buf* $master] ? "X" : "Y"}]] getNet]
      } else {
        lappend sinks $inst
      }
    }
    if {[llength $sinks]} { dict set leaves $net $sinks }
  }
  return $leaves
}

# Free stretches of each row, from the cells of revision A and the hard blockages
# A flop put at its leaf's centre lands among that leaf's flops, where legalization took one 79.2 um in a
# second build of revision A. Each new flop goes instead to the nearest stretch of free sites that holds it.
set site_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend site_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_base [tcl::mathfunc::min {*}[lmap row $site_rows {lindex $row 1}]]
set row_height [expr {[lindex $site_rows 0 3] - [lindex $site_rows 0 1]}]
set taken [dict create]
proc take {y x0 x1} {
  dict lappend ::taken $y [list $x0 $x1]
}
proc take_box {box} {
  set first [expr {max(0, ([$box yMin] - $::row_base) / $::row_height)}]
  set last [expr {([$box yMax] - $::row_base - 1) / $::row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    take [expr {$::row_base + $index * $::row_height}] [$box xMin] [$box xMax]
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst isPlaced]} { take_box [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { take_box [$blockage getBBox] }
}

# Find the free sites nearest a point that hold a cell of a given width
proc free_place {width x y} {
  set rows [lsort -real -index 0 [lmap row $::site_rows {
    list [expr {abs(([lindex $row 1] + [lindex $row 3]) / 2.0 - $y)}] $row
  }]]
  set best ""
  foreach entry $rows {
    lassign $entry dy row
    if {$best ne "" && $dy >= [lindex $best 0]} break
    lassign $row x0 y0 x1 y1 site orient
    set used [lsort -integer -index 0 [expr {[dict exists $::taken $y0] ? [dict get $::taken $y0] : {}}]]
    set start $x0
    foreach span [concat $used [list [list $x1 $x1]]] {
      lassign $span from to
      set left [expr {$x0 + int(ceil(($start - $x0) / double($site))) * $site}]
      set right [expr {min($from, $x1)}]
      if {$right - $left >= $width} {
        set want [expr {$x0 + round(($x - $width / 2.0 - $x0) / double($site)) * $site}]
        set at [expr {max($left, min($want, $left + (($right - $left - $width) / $site) * $site))}]
        set cost [expr {$dy + abs($at + $width / 2.0 - $x)}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $at $y0 $orient] }
      }
      set start [expr {max($start, $to)}]
    }
  }
  return $best
}

# Put a cell on the sites that free_place found, and mark them taken
proc put_at {inst place} {
  lassign $place cost at y0 orient
  $inst setOrient $orient
  $inst setLocation $at $y0
  $inst setPlacementStatus PLACED
  take $y0 $at [expr {$at + [[$inst getMaster] getWidth]}]
}

# A net of the same buffer tree as a given net, with room under the fanout limit and nearest a point
# The new flops' reset and scan enable are joined where the tree has room, since joining them to their
# neighbours' nets, most of which hold 8 loads, made repair add 26 buffers in the first runs.
proc tree_nets {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  set nets {}
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend stack [[$inst findITerm X] getNet] }
    }
  }
  return $nets
}

proc net_with_room {net term x y} {
  set best ""
  foreach candidate [tree_nets $net] {
    set loads 0
    set xs {}
    set ys {}
    foreach iterm [$candidate getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      if {[[$iterm getMTerm] getName] ne $term || ![[$iterm getInst] isPlaced]} continue
      lassign [centre [$iterm getInst]] cx cy
      lappend xs $cx
      lappend ys $cy
    }
    if {![llength $xs] || $loads >= $::fanout_limit} continue
    set distance [expr {abs([tcl::mathop::+ {*}$xs] / [llength $xs] - $x) + abs([tcl::mathop::+ {*}$ys] / [llength $ys] - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $candidate $distance] }
  }
  if {$best eq ""} { return $net }
  return [lindex $best 0]
}
set fanout_limit 8

# The leaves of a clock gate and of its copies
# The clock tree splits a gate's sinks between the gate and copies of it with the same enable (u_cell_branch_N),
# so a new flop may join a leaf below any of them.
proc family_leaves {gate} {
  set base [regsub {_branch_[0-9]+$} [$gate getName] ""]
  if {![dict exists $::family_gates $base]} {
    set gates {}
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      set prefix "${base}_branch_"
      if {$name eq $base || ([string first $prefix $name] == 0 && [regexp {^[0-9]+$} [string range $name [string length $prefix] end]])} {
        if {[[$inst getMaster] getName] eq [[$gate getMaster] getName]} { lappend gates $inst }
      }
    }
    dict set ::family_gates $base $gates
  }
  set leaves [dict create]
  foreach member [dict get $::family_gates $base] {
    set leaves [dict merge $leaves [leaves_of $member]]
  }
  return $leaves
}
set family_gates [dict create]

set leaf_use [dict create]
set leaf_free_um 30.0
set leaf_distance_worst 0.0
foreach entry $new_flops {
  lassign $entry inst sibling
  set gate [gate_of [[$sibling findITerm CLK] getNet]]
  if {$gate eq ""} { error "no clock gate above [$sibling getName]" }
  # Aim at the revision A cells that the flop drives, the step adder beside stage 6, so that its nets stay short
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst || ![dict exists $cells_before [$load getName]]} continue
    lassign [centre $load] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs]} {
    set sx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set sy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  } else {
    lassign [centre $sibling] sx sy
  }
  # Take the leaf nearest those cells that has free sites for the flop within 30 um of its sinks' centre
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach {net sinks} [family_leaves $gate] {
    set count [expr {[llength $sinks] + ([dict exists $leaf_use $net] ? [dict get $leaf_use $net] : 0)}]
    if {$count >= $leaf_sink_limit} continue
    set cx 0.0
    set cy 0.0
    foreach sink $sinks {
      lassign [centre $sink] x y
      set cx [expr {$cx + $x / [llength $sinks]}]
      set cy [expr {$cy + $y / [llength $sinks]}]
    }
    set place [free_place $width $cx $cy]
    if {$place eq ""} continue
    set near [expr {[lindex $place 0] <= $leaf_free_um * $dbu}]
    set distance [expr {abs($cx - $sx) + abs($cy - $sy)}]
    set key [list [expr {!$near}] [expr {$near ? $distance : [lindex $place 0]}]]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0 0] ||
        ([lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] < [lindex $best 0 1])} {
      set best [list $key $net $place $cx $cy]
    }
  }
  if {$best eq ""} {
    report_figure $report revb_no_leaf_for [$inst getName]
    error "no leaf of [$gate getName] has room for [$inst getName] within $leaf_sink_limit sinks"
  }
  lassign $best key net place cx cy
  [$inst findITerm CLK] connect $net
  dict incr leaf_use $net
  put_at $inst $place
  lassign [centre $inst] fx fy
  set leaf_distance [expr {(abs($fx - $cx) + abs($fy - $cy)) / double($dbu)}]
  set leaf_distance_worst [expr {max($leaf_distance_worst, $leaf_distance)}]
  puts "revb: [$inst getName] on [$net getName], [format %.1f $leaf_distance] um from its sinks' centre"

  # Join the reset where its tree has room
  set reset [[$inst findITerm RESET_B] getNet]
  set reset_room [net_with_room $reset RESET_B $fx $fy]
  if {$reset_room ne $reset} {
    [$inst findITerm RESET_B] disconnect
    [$inst findITerm RESET_B] connect $reset_room
  }
}
report_figure $report revb_leaves_joined [dict size $leaf_use]
report_figure $report revb_flop_leaf_distance_worst_um [format %.1f $leaf_distance_worst]

# Join each new flop to its slot's chain ahead of the nearest chain flop
# The new flop takes that flop's scan input as it stands, after any hold buffer, and its scan enable.
foreach entry $new_flops {
  lassign $entry inst sibling
  regexp {slot[^0-9.]*([0-9]+)} [$inst getName] -> slot
  lassign [centre $inst] fx fy
  set best ""
  foreach other [$block getInsts] {
    if {[$other findITerm SCD] eq "NULL" || $other eq $inst || [string match *sync* [$other getName]]} continue
    if {![regexp "slot\[^0-9.\]*${slot}\[^0-9\]" [$other getName]]} continue
    if {[[$other findITerm CLK] getNet] eq "NULL" || [[$other findITerm SCD] getNet] eq "NULL"} continue
    if {[gate_of [[$other findITerm CLK] getNet]] eq ""} continue
    lassign [centre $other] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $other $distance]
    }
  }
  set next [lindex $best 0]
  set scan_in [[$next findITerm SCD] getNet]
  set enable [[$next findITerm SCE] getNet]
  [$next findITerm SCD] disconnect
  [$inst findITerm SCD] connect $scan_in
  [$inst findITerm SCE] connect [net_with_room $enable SCE $fx $fy]
  [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
  puts "revb: [$inst getName] ahead of [$next getName] on chain $slot"
}

# Put each new gate at the centre of the placed cells that it joins, and gates that join only new cells at
# the centre of their neighbours
set placed [dict create]
foreach entry $new_flops { dict set placed [[lindex $entry 0] getName] 1 }
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $placed [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set name [$neighbour getName]
        set known [expr {[dict exists $::cells_before $name] || [dict exists $placed $name]}]
        # Leave the jump-width flops out, so that the clamp stays by stage 6
        if {!$known || [regexp {\.sjw\\?\[} $name]} continue
        lassign [centre $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    place_at $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    dict set placed [$inst getName] 1
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} { error "no place for [$inst getName]" }
}

# Draw each new gate to the mean of the centres of its nets, new gates included, until the places settle
# The first places pull a chain of new gates towards the revision A cells at one end of it, which left a
# nand4_1 driving 40 fF of wire on the worst path of the first run. Each net counts once, whatever its
# fanout, and the jump-width flops are left out as before.
proc net_centre {net inst} {
  set xs {}
  set ys {}
  foreach other [$net getITerms] {
    set neighbour [$other getInst]
    if {$neighbour eq $inst || [regexp {\.sjw\\?\[} [$neighbour getName]]} continue
    lassign [centre $neighbour] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { return "" }
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}
set settle_passes 40
for {set pass 0} {$pass < $settle_passes} {incr pass} {
  set shift_total 0.0
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set point [net_centre $net $inst]
      if {$point eq ""} continue
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    if {![llength $xs]} continue
    lassign [centre $inst] x0 y0
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set shift_total [expr {$shift_total + abs($x - $x0) + abs($y - $y0)}]
    place_at $inst $x $y
  }
  set shift_mean [expr {$shift_total / max(1, [llength $new_cells]) / $dbu}]
  puts "revb: settling pass $pass, mean move [format %.2f $shift_mean] um"
  if {$shift_mean < 0.2} break
}
report_figure $report revb_settling_passes [expr {$pass + 1}]
set targets [dict create]
foreach inst [concat $new_cells [lmap entry $new_flops {lindex $entry 0}]] {
  dict set targets [$inst getName] [centre $inst]
}

# Legalize only the new cells: every cell of revision A is locked where it stands, then released
proc legalize_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::cells_before $name] &&
        [lindex [dict get $::cells_before $name] 0] eq [[$inst getMaster] getName] &&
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
}
legalize_new

# Measure how far legalization took the new cells from their places
set worst 0.0
set total 0.0
foreach {name target} $targets {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lassign [centre $inst] x y
  set distance [expr {(abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])) / double($dbu)}]
  set worst [expr {max($worst, $distance)}]
  set total [expr {$total + $distance}]
}
report_figure $report revb_displacement_worst_um [format %.1f $worst]
report_figure $report revb_displacement_mean_um [format %.1f [expr {$total / max(1, [dict size $targets])}]]

# Keep the clock trees as they are: no repair may size or buffer them
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set_dont_touch [get_nets [$net getName]]
  incr clock_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}
report_figure $report revb_clock_nets_held $clock_nets

report_figure $report revb_gate_input_nets_held [hold_gate_inputs]

# Repair what the change broke, on revision A's extraction and estimates for the new nets
# Only misses are repaired, so that the repair stays on the paths that the change touches.
set cells_repair [dict create]
foreach inst [$block getInsts] { dict set cells_repair [$inst getName] [[$inst getMaster] getName] }
# Copy an extraction without the nets named in skip
# A net that the change gave new or moved pins keeps revision A's routed parasitics if its extraction is read,
# which left the resizer blind to the new wire: in a trial on revision A's routed database a nor3_1 drove
# 270 um to the patch (1.17 ns) after a repair that had seen no miss. Such nets take placement estimates instead.
proc write_spef_without {source target skip} {
  set in [open $source]
  set out [open $target w]
  set ids [dict create]
  set skipping 0
  set left 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> id name] && [dict exists $skip [string map {\\ ""} $name]]} {
      dict set ids "*$id" 1
    }
    if {[regexp {^\*D_NET (\S+)} $line -> id]} {
      set skipping [dict exists $ids $id]
      incr left $skipping
    }
    if {!$skipping} {
      puts $out $line
    } elseif {[string match {\*END*} $line]} {
      set skipping 0
    }
  }
  close $in
  close $out
  return $left
}
set pins_patched [net_pins]
set changed_before_repair [dict create]
dict for {name list} $pins_patched {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $list} {
    dict set changed_before_repair [string map {\\ ""} $name] 1
  }
}
estimate_parasitics -placement
foreach corner {slow fast} {
  set left [write_spef_without $build_dir/start_$corner.spef $build_dir/start_kept_$corner.spef $changed_before_repair]
  read_spef -corner $corner $build_dir/start_kept_$corner.spef
}
report_figure $report revb_estimated_nets [dict size $changed_before_repair]
report_figure $report revb_extraction_nets_left_out $left
report_extracted patched
repair_design
catch {repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_last_gasp} message
report_figure $report revb_repaired_wns_ns [format %.3f [worst_slack -corner slow -max]]

# Remove the delay lines that this setup repair strung, as every repair stage of revision A does
# The first run left a line of five buf_1 from this repair on its worst path, which the timing round could
# not remove because it removes only its own.
report_figure $report revb_delay_line_buffers [remove_delay_lines $cells_repair]
report_figure $report revb_unlined_wns_ns [format %.3f [worst_slack -corner slow -max]]
catch {repair_timing -hold -hold_margin 0 -skip_buffer_removal} message
legalize_new

# Route the changed nets again
set pins_after [net_pins]
set changed {}
dict for {name list} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $list} {
    lappend changed $name
  }
}
report_figure $report revb_changed_nets [llength $changed]
global_route -end_incremental -congestion_report_file $build_dir/reports/revb_congestion.rpt
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set violations $build_dir/reports/revb_drc.rpt
set route_args [list -output_drc $violations -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/reports/revb_antennas.rpt

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/patched.odb
write_def $build_dir/patched.def
write_verilog $build_dir/patched.v

# Count the change against revision A
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master]} continue
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] old_master location orient
  if {$old_master ne $master} {
    incr resized
  } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
set removed_total 0
dict for {name entry} $cells_before {
  if {[string match sg13g2_fill* [lindex $entry 0]]} continue
  if {[$block findInst $name] eq "NULL"} { incr removed_total }
}
report_figure $report revb_cells_added $added
report_figure $report revb_cells_resized $resized
report_figure $report revb_cells_moved $moved
report_figure $report revb_cells_removed_total $removed_total
report_figure $report revb_cells_in_hand [expr {$cell_limit - $added - $resized - $moved}]

# Time the result on its own extraction, which the timing round after it reads
extract_corners $build_dir/patched.odb $build_dir/patched
report_extracted routed
set slack_after [stage6_slack]
dict for {slot slack} $slack_after {
  report_figure $report routed_stage6_slot${slot}_slack_ns $slack
}
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report

set verdict PASS
if {$leaf_distance_worst > $displacement_limit_um} {
  puts "revb: FAIL, a new flop was placed [format %.1f $leaf_distance_worst] um from its leaf, against $displacement_limit_um um"
  set verdict FAIL
}
if {$worst > $displacement_limit_um} {
  puts "revb: FAIL, a new cell was legalized [format %.1f $worst] um from its place, against $displacement_limit_um um"
  set verdict FAIL
}
if {$added + $resized + $moved > $cell_limit} {
  puts "revb: FAIL, [expr {$added + $resized + $moved}] cells added, resized or moved against $cell_limit"
  set verdict FAIL
}
report_figure $report revb_verdict $verdict
