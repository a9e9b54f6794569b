# Macro placement

source flow/scripts/open.tcl
open_stage $build_dir/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]

# Read the L from the die
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set below_notch [expr {$height * (1.0 - $notch_height) - $core_inset}]

# Find the SRAMs by master and slot
set srams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $sram_sp} {
    set kind sp
  } elseif {$master eq $sram_tp} {
    set kind tp
  } else {
    continue
  }
  if {![regexp {slot[^0-9.]*([0-9]+)[^.]*\.} [$inst getName] -> slot]} {
    error "macro [$inst getName] names no slot"
  }
  if {[dict exists $srams "$slot $kind"]} {
    error "two $kind macros in slot $slot"
  }
  dict set srams "$slot $kind" $inst
}
puts "found [dict size $srams] SRAMs"

# Snap a coordinate in microns onto the manufacturing grid
proc on_grid {value direction} {
  set step [expr {$::grid / double($::dbu)}]
  set steps [expr {$value / $step}]
  if {$direction eq "up"} {
    return [expr {int(ceil($steps - 1e-6)) * $::grid}]
  }
  return [expr {int(floor($steps + 1e-6)) * $::grid}]
}

# Place each row
set placed 0
foreach {row members orient where} $macro_rows {
  set insts {}
  set row_width [expr {-$macro_gap}]
  foreach member $members {
    if {![dict exists $srams $member]} {
      error "row $row: no SRAM for slot [lindex $member 0] [lindex $member 1]"
    }
    set inst [dict get $srams $member]
    lappend insts $inst
    set row_width [expr {$row_width + [[$inst getMaster] getWidth] / double($dbu) + $macro_gap}]
  }

  switch $where {
    north_edge {
      set x [expr {$core_west + $west_channel}]
      set top $core_north
    }
    below_notch_west {
      set x [expr {$core_west + $west_channel}]
      set top $below_notch
    }
    below_notch_east {
      set x [expr {$row_east(middle_west) + $corner_gap}]
      set top $below_notch
    }
    south_east_edge {
      set x [expr {$core_east - $row_width}]
      set bottom $core_south
    }
  }

  # Face the pins toward the logic: R0 has them on the south edge, MX on the north edge
  foreach inst $insts {
    set master [$inst getMaster]
    set macro_width [expr {[$master getWidth] / double($dbu)}]
    set macro_height [expr {[$master getHeight] / double($dbu)}]
    if {[info exists top]} {
      set y [on_grid [expr {$top - $macro_height}] down]
    } else {
      set y [on_grid $bottom up]
    }
    $inst setOrient $orient
    $inst setLocation [on_grid $x up] $y
    $inst setPlacementStatus FIRM

    # Keep 10 um round the macro and 20 um on its pin side
    # odb stores a halo as a box whose lower margins cannot exceed its upper ones, so the instance halo
    # holds the 10 um and the placement blockage holds the pin side's 20 um.
    set side [expr {round($halo_other_sides * $dbu)}]
    set pin [expr {round($halo_pin_side * $dbu)}]
    $inst setHalo $side $side $side $side 0
    set box [$inst getBBox]
    set south [expr {$orient eq "R0" ? $pin : $side}]
    set north [expr {$orient eq "MX" ? $pin : $side}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $side}] [expr {[$box yMin] - $south}] \
      [expr {[$box xMax] + $side}] [expr {[$box yMax] + $north}]

    puts [format "%-12s %-40s %s x %.3f y %.3f" $row [$inst getName] $orient \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set x [expr {$x + $macro_width + $macro_gap}]
    incr placed
  }
  set row_east($row) [expr {$x - $macro_gap}]
  unset -nocomplain top bottom
}
if {$placed != [dict size $srams]} {
  error "placed $placed of [dict size $srams] SRAMs"
}

# Cut the rows under macros and blockages
cut_rows

write_db $build_dir/macros.odb
