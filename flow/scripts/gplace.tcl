# Global placement

source flow/scripts/open.tcl
open_stage $build_dir/pdn.odb
exclude_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give every cell the slot of its neighbours
# Only flops and macros keep their slot in the flat netlist, so each other cell takes the slot that most of
# its neighbours on nets of low fanout have, in rounds, until none is left.
proc slot_labels {block} {
  set slot_of [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^gen_slot\\?\[([0-9]+)\\?\]} [$inst getName] -> slot]} {
      dict set slot_of $inst $slot
    } elseif {[regexp {^u_} [$inst getName]]} {
      dict set slot_of $inst shared
    }
  }
  for {set round 0} {$round < 40} {incr round} {
    set found [dict create]
    foreach inst [$block getInsts] {
      if {[dict exists $slot_of $inst]} continue
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set others [$net getITerms]
        if {[llength $others] > $::fence_max_fanout} continue
        foreach other $others {
          set neighbour [$other getInst]
          if {[dict exists $slot_of $neighbour]} { dict incr votes [dict get $slot_of $neighbour] }
        }
      }
      if {[dict size $votes]} {
        dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      }
    }
    if {![dict size $found]} break
    set slot_of [dict merge $slot_of $found]
  }
  puts "slots known for [dict size $slot_of] of [llength [$block getInsts]] cells after $round rounds"
  return $slot_of
}
set slot_of [slot_labels $block]

# Find the band between the north and middle-west rows
set band_bottom 0
set band_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^gen_slot\\?\[([0-9]+)\\?\]} [$inst getName] -> slot]} continue
  set box [$inst getBBox]
  if {$slot == 0} { set band_top [expr {min($band_top, [$box yMin] - int($halo_pin_side * $dbu))}] }
  if {$slot == 1} { set band_bottom [expr {max($band_bottom, [$box yMax] + int($halo_pin_side * $dbu))}] }
}
set band_left [[$block getCoreArea] xMin]
set band_right 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_bottom} { set band_right [expr {max($band_right, [$box xMax])}] }
}
puts [format "west arm fence %.2f %.2f %.2f %.2f um" [expr {$band_left / double($dbu)}] \
  [expr {$band_bottom / double($dbu)}] [expr {$band_right / double($dbu)}] [expr {$band_top / double($dbu)}]]

# Fence slots 0 and 1 into the band
# Global placement sees no routing over an SRAM row. Unfenced, it splits slot 1 across its own row, whose
# nets then have no vertical track left.
set region [odb::dbRegion_create $block west_arm]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $band_left $band_bottom $band_right $band_top
set group [odb::dbGroup_create $region west_arm]
dict for {inst slot} $slot_of {
  if {($slot eq "0" || $slot eq "1") && ![[$inst getMaster] isBlock]} { $group addInst $inst }
}
puts "fenced [llength [$group getInsts]] cells"

# Place on the bounding rectangle without blockages
# On the L-shaped die, and with the macros' blockages in, the placer counts fixed area into the fence that
# lies outside it and stops (GPL-0305, GPL-0301). The rows already stop at the notch and the macros.
set die [$block getDieAreaPolygon]
$block setDieArea [$block getDieArea]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
set mode [expr {$timing_driven ? "-timing_driven" : ""}]
global_placement -density $place_density {*}$mode

# Bring the buffers that timing-driven placement added on slots 0 and 1 into the band, beside their nets
# The buffers join no group, so the exclusive fence keeps those on slots 0 and 1 out of the band, where they
# stretch the slot's nets (slot 1's stage 6 read -2.97 ns at this stage with them outside). Each one left outside
# moves to the centre of the other pins on its nets, held inside the band.
set slot_of [slot_labels $block]
set brought 0
dict for {inst slot} $slot_of {
  if {($slot ne "0" && $slot ne "1") || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
  set box [$inst getBBox]
  if {[$box xMin] >= $band_left && [$box xMax] <= $band_right && [$box yMin] >= $band_bottom && [$box yMax] <= $band_top} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set other_box [[$other getInst] getBBox]
      set sum_x [expr {$sum_x + (([$other_box xMin] + [$other_box xMax]) / 2.0)}]
      set sum_y [expr {$sum_y + (([$other_box yMin] + [$other_box yMax]) / 2.0)}]
      incr count
    }
  }
  if {!$count} continue
  set x [expr {round($sum_x / $count - [$box getDX] / 2.0)}]
  set y [expr {round($sum_y / $count - [$box getDY] / 2.0)}]
  set x [expr {max($band_left, min($x, $band_right - [$box getDX]))}]
  set y [expr {max($band_bottom, min($y, $band_top - [$box getDY]))}]
  $inst setLocation $x $y
  incr brought
}
puts "brought $brought buffers of slots 0 and 1 into the band beside their nets"

# Place again from there with every buffer of slots 0 and 1 in the fence
# Moving the buffers alone leaves the slot's own cells spread (trial p3), and an incremental placement re-places
# every cell at uniform density and crowds the band's ends until global routing overflows (build r4). This pass
# starts from the present places at the same target density, timing-driven, and keeps no new buffer, since a
# buffer it kept would again join no group. It is also routability-driven: without that, global routing overflowed
# 66 edges in the two corridors between the west arm and the rest, the inner-corner gap and the west channel
# (trial p4); with it 20 (p5).
foreach inst [dict keys $slot_of] {
  set slot [dict get $slot_of $inst]
  if {($slot eq "0" || $slot eq "1") && ![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} { $group addInst $inst }
}
global_placement -skip_initial_place -density $place_density -keep_resize_below_overflow 0 -routability_driven {*}$mode

# Put every cell on its own side of the middle-west row
# The buffers that timing-driven placement adds join no group, and cells of the drain and the line select
# that the SRAMs' pins pull into the band stay there. Each goes to the nearest row on its own side, where
# detailed placement legalizes it.
set slot_of [slot_labels $block]
set row_bottom $band_bottom
set row_left [[$block getDieArea] xMax]
set row_right 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^gen_slot\\?\[1\\?\]} [$inst getName]]} continue
  set box [$inst getBBox]
  set row_bottom [expr {min($row_bottom, [$box yMin] - int($halo_other_sides * $dbu))}]
  set row_left [expr {min($row_left, [$box xMin] - int($halo_other_sides * $dbu))}]
  set row_right [expr {max($row_right, [$box xMax] + int($halo_other_sides * $dbu))}]
}
set moved_in 0
set moved_out 0
dict for {inst slot} $slot_of {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue

  # Leave a cell that serves both sides, such as a buffer on a net from the drain to every slot
  set sides {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $slot_of $neighbour]} continue
      set side [dict get $slot_of $neighbour]
      lappend sides [expr {$side eq "0" || $side eq "1" ? "band" : "rest"}]
    }
  }
  if {[llength [lsort -unique $sides]] > 1} continue
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set height [$box getDY]
  set inside [expr {$x >= $band_left && $x < $band_right && $y >= $band_bottom && $y < $band_top}]
  if {($slot eq "0" || $slot eq "1") && !$inside} {
    set x [expr {max($band_left, min($x, $band_right - [$box getDX]))}]
    set y [expr {max($band_bottom, min($y, $band_top - $height))}]
    $inst setLocation $x $y
    incr moved_in
  } elseif {$slot ne "0" && $slot ne "1" && $inside} {
    if {$x + [$box getDX] > $row_left && $x < $row_right} {
      set y [expr {$row_bottom - $height}]
    } else {
      set y [expr {$band_bottom - $height}]
    }
    $inst setLocation $x $y
    incr moved_out
  }
}
puts "moved $moved_in cells of slots 0 and 1 into the band and $moved_out other cells out of it"

# Restore the die and the blockages, and drop the fence
$block setDieArea $die
foreach box $blockages {
  odb::dbBlockage_create $block {*}$box
}
foreach inst [$group getInsts] {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

write_db $build_dir/gplace.odb
report_stage_timing gplace
