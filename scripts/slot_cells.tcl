# Cells by slot
# Run as: PICTURE_DB=build/flow/final.odb PICTURE_TABLE=file openroad -no_init -exit scripts/slot_cells.tcl
# Writes the die outline, the SRAMs, every cell with its slot and the pins, in um, for scripts/slot_picture.py.

set database [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : ""}]
if {$database eq "" || ![file exists $database]} {
  puts "slot_cells: FAIL, no database '$database'"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
puts "slot_cells: read $database"

# Nets with more pins than this are broadcasts (resets, scan enable, clock roots) and say nothing of a slot
set fanout_limit 16

proc um {value} { return [format %.3f [expr {$value / $::dbu}]] }
proc box_um {box} { return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]" }

# Name each cell's slot from its name where synthesis kept the hierarchy
# Shared units (line select, record drain, global ring segment, trigger combine, reset synchronizers) keep a
# u_ prefix; cells that synthesis or repair named afresh get no label here.
set index [dict create]
set labels {}
set boxes {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set name [$inst getName]
  if {[regexp {^revb_|\.sjw\\?\[} $name]} {
    set label patch
  } elseif {[regexp {gen_slot\\?\[([0-9]+)\\?\]} $name -> slot]} {
    set label $slot
  } elseif {[regexp {^u_[a-z_]+\.} $name]} {
    set label shared
  } else {
    set label ""
  }
  if {[$master isBlock]} {
    lappend macros [list $name [$master getName] $label [box_um [$inst getBBox]]]
    continue
  }
  dict set index $name [llength $labels]
  lappend labels $label
  lappend boxes [box_um [$inst getBBox]]
}
set named [llength [lsearch -all -not -exact $labels ""]]
puts "slot_cells: [llength $labels] cells, $named named with a slot or a shared unit"

# Link the cells that share a net
array set neighbours {}
set skipped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set members {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $index $name]} { lappend members [dict get $index $name] }
  }
  if {[llength $members] > $fanout_limit} {
    incr skipped
    continue
  }
  foreach member $members {
    foreach other $members {
      if {$other != $member} { lappend neighbours($member) $other }
    }
  }
}
puts "slot_cells: linked the cells through their nets, $skipped nets over $fanout_limit pins left out"

# Give each unnamed cell the label that most of its linked cells carry, round by round
# A tie leaves the cell for a later round, and a cell that never wins a majority stays without a slot.
set how [lmap label $labels {expr {$label eq "" ? "none" : "name"}}]
for {set round 1} {$round <= 100} {incr round} {
  set changes {}
  for {set i 0} {$i < [llength $labels]} {incr i} {
    if {[lindex $labels $i] ne "" || ![info exists neighbours($i)]} continue
    set votes [dict create]
    foreach other $neighbours($i) {
      set label [lindex $labels $other]
      if {$label ni {"" patch}} { dict incr votes $label }
    }
    if {![dict size $votes]} continue
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
    if {[dict size $votes] > 1 && [lindex $ranked 1] == [lindex $ranked 3]} continue
    lappend changes $i [lindex $ranked 0]
  }
  if {![llength $changes]} break
  foreach {i label} $changes {
    lset labels $i $label
    lset how $i net
  }
  puts "slot_cells: round $round labelled [expr {[llength $changes] / 2}] cells through their nets"
}
set unlabelled [llength [lsearch -all -exact $labels ""]]
puts "slot_cells: $unlabelled cells left without a slot"

# Write the table
set table $::env(PICTURE_TABLE)
file mkdir [file dirname $table]
set out [open $table w]
puts $out "database $database"
set points {}
set vertices [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$vertices size]} {incr i} {
  set point [$vertices get $i]
  lappend points [um [$point getX]] [um [$point getY]]
}
puts $out "die $points"
foreach macro $macros {
  lassign $macro name master label box
  puts $out "macro $name $master [expr {$label eq "" ? "none" : $label}] $box"
}
foreach label $labels way $how box $boxes {
  puts $out "cell [expr {$label eq "" ? "none" : $label}] $way $box"
}

# Group the pins by interface
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] isSpecial]} continue
  set group [switch -glob -- $name {
    sample_data* { string cat sample }
    trig_* { string cat trigger }
    rec_* { string cat record }
    ring_* { string cat ring }
    default { string cat control }
  }]
  puts $out "pin $name $group [box_um [$bterm getBBox]]"
}
close $out
puts "slot_cells: wrote $table"
