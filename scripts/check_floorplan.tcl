# Floorplan and scan check

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/scan.odb"}]
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set failures 0
set checks 0
set opens 0

# Read the pending list's rows for this check
# A row "floorplan/ITEM reason" lists a named check of this script as open: its miss is printed as OPEN and does
# not fail the check. A row whose item names no check, or names one that passes, fails it, as does a row without a
# reason. Rows with other keys belong to the sign-off command or to other scripts.
set pending [dict create]
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(\S+)\s*(.*)$} $line -> key reason]} continue
    if {![string match floorplan/* $key]} continue
    if {$reason eq ""} {
      puts "  MISS pending row $key has no reason"
      incr failures
      continue
    }
    dict set pending [string range $key [string length floorplan/] end] $reason
  }
  close $channel
}
set named [dict create]

# Count one check; a named check may be listed as open in the pending list
proc check {condition message {item ""}} {
  incr ::checks
  set met [uplevel 1 [list expr $condition]]
  if {$item ne ""} { dict set ::named $item $met }
  if {$met} {
    if {$item ne "" && [dict exists $::pending $item]} {
      puts "  MISS pending row floorplan/$item lists a check that passes"
      incr ::failures
    }
  } elseif {$item ne "" && [dict exists $::pending $item]} {
    puts "  OPEN (pending floorplan/$item) $message"
    incr ::opens
  } else {
    puts "  MISS $message"
    incr ::failures
  }
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# Hold the settings to the specification's targets, then the database to the settings
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set allowed_orientations {R0 MX}

puts "settings: $settings"
source $settings

puts "checking settings"
check {[near $utilization 0.53 1e-9]} "utilization $utilization is not 0.53"
check {[near $aspect_ratio 2.0 1e-9]} "aspect ratio $aspect_ratio is not 2:1"
check {[near [expr {$notch_width * $notch_height}] 0.2 1e-9]} "notch is not a fifth of the rectangle"
check {[near $core_inset 20.0 1e-9]} "core inset $core_inset is not 20 um"
check {[near $macro_gap 2.0 1e-9]} "macro gap $macro_gap is not 2 um"
check {[near $halo_pin_side 20.0 1e-9] && [near $halo_other_sides 10.0 1e-9]} "halos are not 20 um on the pin side and 10 um elsewhere"
foreach orientation $macro_orientations {
  check {$orientation in $allowed_orientations} "macro orientation $orientation is not R0 or MX"
}
foreach {row members orientation where} $macro_rows {
  check {$orientation in $macro_orientations} "row $row uses orientation $orientation"
}
check {$min_routing_layer in $routing_layers && $max_routing_layer in $routing_layers} \
  "signal routing $min_routing_layer to $max_routing_layer leaves Metal1 to Metal5"
foreach layer [concat $pin_layers $pin_layer_vertical_edge $pin_layer_horizontal_edge] {
  check {$layer in {Metal2 Metal3 Metal4 Metal5}} "pin layer $layer is not within Metal2 to Metal5"
}
check {$top_supply_layer eq "TopMetal1"} "supply pins on $top_supply_layer, not TopMetal1"
check {$scan_chains == 6} "$scan_chains scan chains, not 6"

puts "database: $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read a polygon's corners in microns
proc corners {polygon} {
  set points [$polygon getPoints]
  set list {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend list [list [expr {[$point getX] / double($::dbu)}] [expr {[$point getY] / double($::dbu)}]]
  }
  if {[llength $list] > 1 && [lindex $list 0] eq [lindex $list end]} {
    set list [lrange $list 0 end-1]
  }
  return $list
}

proc polygon_area {points} {
  set sum 0.0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    set sum [expr {$sum + $x1 * $y2 - $x2 * $y1}]
  }
  return [expr {abs($sum) / 2.0}]
}

proc inside {points x y} {
  set count [llength $points]
  set in 0
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    if {($y1 > $y) != ($y2 > $y) && $x < ($x2 - $x1) * ($y - $y1) / ($y2 - $y1) + $x1} {
      set in [expr {!$in}]
    }
  }
  return $in
}

# Outline
puts "checking outline"
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set die_points [corners [$block getDieAreaPolygon]]
set die_area [polygon_area $die_points]
set notch_x [expr {$width * (1.0 - $notch_width)}]
set notch_y [expr {$height * (1.0 - $notch_height)}]
check {[llength $die_points] == 6} "die has [llength $die_points] corners, not an L"
check {[near [expr {$width / $height}] 2.0 0.01]} "die is $width x $height, not 2:1"
check {[near [expr {1.0 - $die_area / ($width * $height)}] 0.2 0.01]} "notch is not a fifth of the rectangle"
check {![inside $die_points [expr {$width - 1.0}] [expr {$height - 1.0}]]} "the northeast corner is not notched"
set core [$block getCoreArea]
foreach {name gap} [list west [expr {[$core xMin] / double($dbu)}] south [expr {[$core yMin] / double($dbu)}] \
    east [expr {$width - [$core xMax] / double($dbu)}] north [expr {$height - [$core yMax] / double($dbu)}]] {
  check {$gap >= $core_inset && $gap < $core_inset + 4.0} "core inset on the $name is $gap um"
}
puts [format "  die %.2f x %.2f um, notch %.2f x %.2f um" $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}]]

# Utilization of the L-shaped core
puts "checking utilization"
set core_points [corners [$block getCoreAreaPolygon]]
set core_area [polygon_area $core_points]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set used [expr {$cell_area / $core_area}]
puts [format "  core %.0f um2, cells and macros %.0f um2, utilization %.2f%%" $core_area $cell_area [expr {100.0 * $used}]]
check {[near $used $utilization 0.02]} [format "utilization %.2f%% is not within 2 points of %.0f%%" [expr {100.0 * $used}] [expr {100.0 * $utilization}]] \
  utilization

# Macros
puts "checking macros"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check {[llength $macros] > 0} "no macros"
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  check {$orientation in $macro_orientations && $orientation in $allowed_orientations} "$name is $orientation"
  set box [$inst getBBox]
  set pin_side [expr {$orientation eq "MX" ? "north" : "south"}]

  # The instance halo keeps 10 um round the macro
  set halo [$inst getTransformedHalo]
  foreach value [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
    check {[near [expr {$value / double($dbu)}] $halo_other_sides 0.001]} "$name instance halo is not $halo_other_sides um"
  }

  # The placement blockage over the macro gives the pin side its 20 um
  set keepout ""
  foreach candidate $blockages {
    if {[$candidate xMin] <= [$box xMin] && [$candidate yMin] <= [$box yMin] && \
        [$candidate xMax] >= [$box xMax] && [$candidate yMax] >= [$box yMax]} { set keepout $candidate }
  }
  check {$keepout ne ""} "$name has no placement blockage over it"
  if {$keepout eq ""} continue
  set margins [dict create west [expr {[$box xMin] - [$keepout xMin]}] south [expr {[$box yMin] - [$keepout yMin]}] \
    east [expr {[$keepout xMax] - [$box xMax]}] north [expr {[$keepout yMax] - [$box yMax]}]]
  dict for {side value} $margins {
    set wanted [expr {$side eq $pin_side ? $halo_pin_side : $halo_other_sides}]
    check {[near [expr {$value / double($dbu)}] $wanted 0.001]} "$name keep-out on the $side is [expr {$value / double($dbu)}] um, not $wanted"
  }

  # The pins must face core area where their logic can stand
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {$pin_side eq "south"} {
    set y [expr {[$keepout yMin] / double($dbu) - 1.0}]
  } else {
    set y [expr {[$keepout yMax] / double($dbu) + 1.0}]
  }
  check {[inside $core_points $x $y]} "$name faces its pins ($pin_side) away from the core"
}

# Gaps within each row
set rows [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  set key [expr {[$inst getOrient] eq "MX" ? [$box yMin] : [$box yMax]}]
  set matched ""
  foreach known [dict keys $rows] {
    if {abs($known - $key) < 20 * $dbu} { set matched $known }
  }
  if {$matched eq ""} { set matched $key }
  dict lappend rows $matched [list [$box xMin] [$box xMax] [$inst getName]]
}
dict for {key members} $rows {
  set members [lsort -integer -index 0 $members]
  for {set i 1} {$i < [llength $members]} {incr i} {
    set gap [expr {([lindex $members $i 0] - [lindex $members [expr {$i - 1}] 1]) / double($dbu)}]
    check {[near $gap $macro_gap 0.006]} "gap of $gap um before [lindex $members $i 2]"
  }
}
puts "  [llength $macros] macros in [dict size $rows] rows"

# Pins by edge
puts "checking pins"
set pins 0
foreach term [$block getBTerms] {
  set name [$term getName]
  set net [$term getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        check {[[$box getTechLayer] getName] eq $top_supply_layer} "supply pin $name on [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  incr pins
  set box [$term getBBox]
  set x [expr {[$box xCenter] / double($dbu)}]
  set y [expr {[$box yCenter] / double($dbu)}]
  set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
  check {$layer in $pin_layers} "$name on $layer"
  set west [expr {[$box xMin] == [$die xMin]}]
  set south [expr {[$box yMin] == [$die yMin]}]
  set notch [expr {([near [expr {[$box xMax] / double($dbu)}] $notch_x 0.01] && $y > $notch_y) || \
    ([near [expr {[$box yMax] / double($dbu)}] $notch_y 0.01] && $x > $notch_x)}]
  if {[regexp {^(sample_data|clk$|rst_n$)} $name]} {
    check {$west} "$name is not on the west edge"
  } elseif {[regexp {^trig_} $name]} {
    check {$notch} "$name is not on the notch's inner edges"
  } elseif {[regexp {^(rec_|ring_|scan_|test_mode)} $name]} {
    check {$south} "$name is not on the south edge"
  } else {
    check 0 "$name has no edge in the plan"
  }
}
puts "  $pins signal pins"

# Routing and grid layers
puts "checking layers"
set top_signal [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set over 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} { incr over }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  # Walk the wire: each path and point names its layer, each via its top layer
  $decoder begin $wire
  for {set op [$decoder next]} {$op != 12} {set op [$decoder next]} {
    set layer NULL
    if {$op <= 5} {
      set layer [$decoder getLayer]
    } elseif {$op == 6} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$op == 7} {
      set layer [[$decoder getTechVia] getTopLayer]
    }
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} { incr over }
  }
}
check {$over == 0} "$over shapes above the allowed layers"

# Scan chains
puts "checking scan chains"
set enable [[$block findBTerm scan_en] getNet]
set loose 0
set flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  incr flops
  if {[[$inst findITerm SCE] getNet] ne $enable} { incr loose }
}
check {$loose == 0} "$loose of $flops scan flops miss scan_en"
# List the nets that a net reaches through buffers
proc through_buffers {net} {
  set reached [list $net]
  set frontier [list $net]
  for {set hop 0} {$hop < 6 && [llength $frontier]} {incr hop} {
    set further {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          set out [[[$iterm getInst] findITerm X] getNet]
          if {$out ne "NULL"} { lappend further $out }
        }
      }
    }
    set reached [concat $reached $further]
    set frontier $further
  }
  return $reached
}

set chains 0
set stitched 0
set scan_wire 0.0
set band [expr {round($scan_band * $dbu)}]
for {set chain 0} {$chain < $scan_chains + 1} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  if {$term eq "NULL"} break
  set net [$term getNet]
  set length 0
  set last ""
  set places {}
  while {$length <= $flops} {
    set next ""
    foreach reached [through_buffers $net] {
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst] }
      }
    }
    if {$next eq ""} break
    incr length

    # Keep the place of each flop but a synchronizer's second stage, which follows its first
    set second [expr {$last ne "" && [string match *sync* [$next getName]] && \
      [[$next findITerm D] getNet] eq [[$last findITerm Q] getNet]}]
    if {!$second} { lappend places [$next getLocation] }
    set last $next
    set net [[$next findITerm Q] getNet]
  }

  # Hold the chain to a serpentine over bands: bands in rising order, x rising in even bands and falling in odd ones
  set out_of_order 0
  set wire 0
  set previous ""
  foreach place $places {
    lassign $place x y
    set row [expr {$y / $band}]
    if {$previous ne ""} {
      lassign $previous last_x last_y last_row
      if {$row < $last_row || ($row == $last_row && ($row % 2 ? $x > $last_x : $x < $last_x))} { incr out_of_order }
      incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
    }
    set previous [list $x $y $row]
  }
  check {$out_of_order == 0} "chain $chain leaves its serpentine over bands at $out_of_order hops"
  set wire_um [expr {double($wire) / $dbu}]
  set scan_wire [expr {$scan_wire + $wire_um}]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set ends [expr {$port_net in [through_buffers $net]}]
  check {$length > 0 && $ends} "chain $chain is not stitched from scan_in to scan_out"
  if {$last ne ""} {
    set first_stage 0
    foreach iterm [[[$last findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match *sync* [[$iterm getInst] getName]]} { set first_stage 1 }
    }
    check {!$first_stage} "chain $chain ends on a synchronizer's first stage"
  }
  incr chains
  incr stitched $length
  puts [format "  chain %d: %d flops, %.0f um from flop to flop" $chain $length $wire_um]
}
puts [format "  scan wire from flop to flop: %.1f mm" [expr {$scan_wire / 1000.0}]]
check {$chains == $scan_chains} "$chains scan chains, not $scan_chains" chains
check {$stitched == $flops} "$stitched of $flops scan flops are on a chain"

dict for {item reason} $pending {
  if {![dict exists $named $item]} {
    puts "  MISS pending row floorplan/$item names no check"
    incr failures
  }
}
puts "floorplan check: $checks checks, $failures missed, $opens open"
if {$failures} { exit 1 }
