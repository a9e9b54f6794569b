# Clock tree

source flow/scripts/open.tcl
open_stage $build_dir/place.odb
exclude_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $build_dir/reports/cts.txt
file delete -force $report

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  set count [llength $iterms]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Keep a point off the macros and their halos and inside the core
# The notch is left out of the core's rows, so a point there moves south below it.
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($halo_other_sides * $dbu)}]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set notch_x [expr {round([$die xMax] * (1 - $notch_width) - $core_inset * $dbu)}]
set notch_y [expr {round([$die yMax] * (1 - $notch_height) - $core_inset * $dbu)}]

proc free_point {x y} {
  global core blocked notch_x notch_y
  set x [expr {max([$core xMin], min([$core xMax], $x))}]
  set y [expr {max([$core yMin], min([$core yMax], $y))}]
  if {$x > $notch_x && $y > $notch_y} { set y $notch_y }
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set y [expr {($y - $y0 < $y1 - $y) ? $y0 : $y1}]
    }
  }
  return [list $x $y]
}

# Add a buffer at a point, driven by a net, and return the net it drives
proc add_buffer {name master input x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $output
  $inst setLocation {*}[free_point $x $y]
  $inst setPlacementStatus PLACED
  return $output
}

# Take the SRAM clocks off the nets
# The SRAMs are clocked about 0.8 ns ahead of the registers at the slow corner to cover their inputs' hold.
# They get spines of their own, apart from the registers, and are trimmed to their lead after the balance.
# A 1P is clocked by a gate of its own, which moves with it. A 2P write port behind the slot's gate gets a
# copy of that gate beside it, with the same enable, so that its clock can be taken early too.
set early {}
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    set source [driver $net]
    if {$source ne "" && [[$source getInst] getMaster] eq $gate_master} {
      set gate [$source getInst]
      if {[llength [$net getITerms]] > 2} {
        set copy [odb::dbInst_create $block $gate_master "[$gate getName]_[string tolower $pin]_copy"]
        foreach gate_pin {GATE SCE} {
          [$copy findITerm $gate_pin] connect [[$gate findITerm $gate_pin] getNet]
        }
        set copy_net [odb::dbNet_create $block "[$net getName]_[string tolower $pin]_copy"]
        [$copy findITerm GCLK] connect $copy_net
        $iterm disconnect
        $iterm connect $copy_net
        set box [$iterm getBBox]
        $copy setLocation [$box xCenter] [$box yCenter]
        $copy setPlacementStatus PLACED
        set gate $copy
      }
      set iterm [$gate findITerm CLK]
    }
    lappend early $iterm
    $iterm disconnect
  }
}
puts "SRAM clock pins held back: [llength $early]"

# Find the gates and the free flops of each clock
# Flops on the port nets are the free sinks.
set gates {}
set free [dict create]
foreach clock {clk ring_clk} {
  set net [[$block findBTerm $clock] getNet]
  dict set free $clock {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[$inst getMaster] eq $gate_master} {
      lappend gates $inst
    } else {
      dict lappend free $clock $iterm
    }
  }
}

# Name the slot of a cell, or shared
proc slot_of {name} {
  if {[regexp {gen_slot\\?\[(\d+)\\?\]} $name -> slot]} { return slot$slot }
  return shared
}

# Split points into groups by location
# A few rounds of k-means from seeds spread along the wider side, so that each group stands compact.
proc cluster {points count} {
  if {$count <= 1} { return [list $points] }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set seeds {}
  for {set group 0} {$group < $count} {incr group} {
    set point [lindex $sorted [expr {int(($group + 0.5) * [llength $sorted] / $count)}]]
    lappend seeds [lrange $point 0 1]
  }
  for {set round 0} {$round < 12} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      set best 0
      set best_distance 1e15
      for {set group 0} {$group < $count} {incr group} {
        lassign [lindex $seeds $group] sx sy
        set distance [expr {abs([lindex $point 0] - $sx) + abs([lindex $point 1] - $sy)}]
        if {$distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set seeds [lmap group $groups seed $seeds {
      if {![llength $group]} { set seed } else {
        list [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}] \
          [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
      }
    }]
  }
  return [lmap group $groups {expr {[llength $group] ? $group : [continue]}}]
}

# Return the width plus the height of the box around points, in um
proc extent {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}

# Sort points by their side of the middle SRAM rows
# No clock wire can cross a row, so a net with sinks on both sides runs around it through the west channel
# or the inner-corner gap, up to 1.5 mm. Points in the channel and the gap are sorted by height too.
proc sides {points} {
  set north {}
  set south {}
  foreach point $points {
    if {[lindex $point 1] < $::notch_y} { lappend south $point } else { lappend north $point }
  }
  lmap side [list $north $south] {if {![llength $side]} continue; set side}
}

# Split pins into branches of about size pins, each on one side of the middle rows and within branch_span um
proc split_by_place {iterms size} {
  set points [lmap iterm $iterms {
    set box [$iterm getBBox]
    list [$box xCenter] [$box yCenter] $iterm
  }]
  set groups {}
  foreach side [sides $points] {
    set pending [cluster $side [expr {int(ceil([llength $side] / double($size)))}]]
    while {[llength $pending]} {
      set pending [lassign $pending group]
      set parts [expr {[extent $group] > $::branch_span ? [cluster $group 2] : [list $group]}]
      if {[llength $parts] > 1} { lappend pending {*}$parts } else { lappend groups $group }
    }
  }
  lmap group $groups {lmap point $group {lindex $point 2}}
}

# Take the sinks whose cells match a pattern out of a list, and return them and the rest
proc take_matching {sinks pattern} {
  set taken {}
  set rest {}
  foreach iterm $sinks {
    if {[regexp $pattern [[$iterm getInst] getName]]} { lappend taken $iterm } else { lappend rest $iterm }
  }
  return [list $taken $rest]
}

# Cut the sinks into branches
# Each gate's sinks, and each clock's free flops, are split into groups of about branch_sinks flops. A gate
# keeps its first group, and each other group gets a copy of the gate with the same enable. A group of free
# flops gets a root buffer. Each branch driver stands at the centroid of its flops and belongs to the region
# of the slot that most of its flops serve.
# A slot's stage 6 (bit timing and frame decoder) with the edge filters that feed it keeps one gate, so that
# the loop's paths part only below it. The trigger combine gets a root buffer of its own.
set stage6_pattern {u_bit_timing|u_frame_decoder|u_edge_filter}
set branches {}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set sinks [loads $net]
  set groups {}
  if {[string match *u_slot_gate* [$gate getName]]} {
    lassign [take_matching $sinks $stage6_pattern] stage6 sinks
    lappend groups $stage6
  }
  lappend groups {*}[split_by_place $sinks $branch_sinks]
  foreach group $groups index [lsearch -all $groups *] {
    if {$index == 0} {
      set driver $gate
    } else {
      set driver [odb::dbInst_create $block $gate_master "[$gate getName]_branch_$index"]
      foreach gate_pin {GATE SCE} {
        [$driver findITerm $gate_pin] connect [[$gate findITerm $gate_pin] getNet]
      }
      set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_branch_$index"]
      [$driver findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      $driver setPlacementStatus PLACED
    }
    $driver setLocation {*}[free_point {*}[centroid $group]]
    set leaf $leaf_sinks
    if {$index == 0 && [string match *u_slot_gate* [$gate getName]]} { set leaf $stage6_leaf_sinks }
    if {[string match *u_config_gate* [$gate getName]]} { set leaf $config_leaf_sinks }
    lappend branches [list clk [slot_of [$gate getName]] $driver [$driver findITerm CLK] $group $leaf]
  }
}
foreach clock {clk ring_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  lassign [take_matching [dict get $free $clock] u_trigger_combine] combine sinks
  set groups [split_by_place $sinks $branch_sinks]
  if {[llength $combine]} { lappend groups $combine }
  foreach group $groups index [lsearch -all $groups *] {
    set slots [dict create]
    foreach iterm $group { dict incr slots [slot_of [[$iterm getInst] getName]] }
    set region [lindex [lsort -stride 2 -index 1 -integer -decreasing $slots] 0]
    set name ${clock}_root_$index
    set root_net [add_buffer $name sg13g2_buf_16 $port_net {*}[centroid $group]]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $root_net
    }
    set driver [$block findInst $name]
    lappend branches [list $clock $region $driver [$driver findITerm A] $group $leaf_sinks]
  }
}
foreach branch $branches {
  lassign $branch clock region driver input group
  puts "clock branch [$driver getName]: $clock, $region, [llength $group] flops"
}
detailed_placement

# Split points into a given number of groups of at most limit points each
# Each cut halves the group across its wider side, so the groups stay compact and even. With a span, the
# sides of the middle rows are kept apart and a group wider than span um is cut again.
proc partition {points count limit {span ""}} {
  if {$span ne ""} {
    set halves [sides $points]
    if {[llength $halves] > 1} {
      return [concat {*}[lmap half $halves {
        partition $half [expr {int(ceil([llength $half] / double($limit)))}] $limit $span
      }]]
    }
    if {$count <= 1 && [llength $points] > 1 && [extent $points] > $span} { set count 2 }
  }
  if {$count <= 1} { return [list $points] }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set left [expr {$count / 2}]
  set right [expr {$count - $left}]
  set size [llength $sorted]
  set cut [expr {round(double($size) * $left / $count)}]
  set cut [expr {max($size - $right * $limit, min($left * $limit, $cut))}]
  return [concat [partition [lrange $sorted 0 $cut-1] $left $limit $span] \
    [partition [lrange $sorted $cut end] $right $limit $span]]
}

# Put a buffer over each group of input pins and return the new buffers' input pins with their places
proc group_buffers {pins master groups} {
  set made {}
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
    set name clock_tree_[incr ::tree_buffers]
    set output [add_buffer $name $master [[lindex $group 0 2] getNet] $x $y]
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $output
    }
    set inst [$::block findInst $name]
    lassign [$inst getLocation] bx by
    lappend made [list $bx $by [$inst findITerm A]]
  }
  return $made
}

# Build the levels below every branch driver
# Leaves take at most leaf_sinks flops within leaf_span um, which leaves free places for the late change, and
# every level above drives at most 8 buffers within level_span um, the library's fanout limit. A level that
# the span would leave no smaller is cut by count alone. A clock gate drives one buffer, since the gate is weak.
set tree_buffers 0
set fanout_limit 8
foreach branch $branches {
  lassign $branch clock region driver input group leaf
  set pins [lmap iterm $group {
    set box [$iterm getBBox]
    list [$box xCenter] [$box yCenter] $iterm
  }]
  set groups [partition $pins [expr {int(ceil([llength $pins] / double($leaf)))}] $leaf $leaf_span]
  set pins [group_buffers $pins sg13g2_buf_8 $groups]
  set levels 1
  while {[llength $pins] > $fanout_limit} {
    set count [expr {int(ceil([llength $pins] / double($fanout_limit)))}]
    set groups [partition $pins $count $fanout_limit $level_span]
    if {[llength $groups] >= [llength $pins]} { set groups [partition $pins $count $fanout_limit] }
    set pins [group_buffers $pins sg13g2_buf_16 $groups]
    incr levels
  }
  if {[$driver getMaster] eq $gate_master} {
    set pins [group_buffers $pins sg13g2_buf_16 [list $pins]]
    incr levels
    lassign [lindex $pins 0] x y
    $driver setLocation {*}[free_point $x $y]
  }
  set top [expr {[llength $pins] > 1 ? [format "%.0f um" [extent $pins]] : "one buffer"}]
  puts "levels below [$driver getName]: $levels, [llength [lindex $branch 4]] flops, top net over $top"
}
puts "branch tree buffers: $tree_buffers"
detailed_placement

# Return the point at a distance along a polyline
proc point_along {points along} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from ax ay
    lassign $to bx by
    set span [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$along <= $span} {
      set fraction [expr {$span > 0 ? $along / double($span) : 0.0}]
      return [list [expr {round($ax + ($bx - $ax) * $fraction)}] [expr {round($ay + ($by - $ay) * $fraction)}]]
    }
    set along [expr {$along - $span}]
  }
  return [lindex $points end]
}

# Place a chain of trunk buffers along points and return the net at its end
# The first buffer stands at the start, so that the net it branches off sees one short stub, and the next
# ones about every trunk_step um. Each buffer is kept with its distance from the pin and the stretch of
# the way that its net covers, so that later chains can branch off it.
set spine {}
proc trunk {name input points start} {
  global dbu trunk_step
  set corners {}
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend corners [list $length $to]
  }
  set count [expr {max(1, int(ceil($length / $dbu / $trunk_step)))}]
  set net $input
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$length * $index / $count}]
    set next [expr {$length * ($index + 1) / $count}]
    set place [point_along $points $along]
    set net [add_buffer ${name}_[expr {$index + 1}] sg13g2_buf_16 $net {*}$place]
    set stretch [list $place]
    foreach corner $corners {
      lassign $corner at point
      if {$at > $along && $at < $next} { lappend stretch $point }
    }
    lappend stretch [point_along $points $next]
    lappend ::spine [list $net [expr {$start + $along / $dbu}] $stretch]
  }
  return $net
}

# Find the openings through the middle SRAM rows
# No signal crosses an SRAM row from north to south, so a way into the west arm turns north in the west
# channel or in the gap at the inner corner of the notch.
set middle {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {abs([$box yMax] - $notch_y) < 30 * $dbu || abs([$box yMin] - $notch_y) < 30 * $dbu} {
    lappend middle [list [$box xMin] [$box xMax]]
  }
}
set middle [lsort -integer -index 0 $middle]
set openings [list [expr {([$core xMin] + [lindex $middle 0 0]) / 2}]]
foreach left [lrange $middle 0 end-1] right [lrange $middle 1 end] {
  if {[lindex $right 0] - [lindex $left 1] > 100 * $dbu} {
    lappend openings [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
  }
}
puts "openings at x [lmap x $openings {expr {$x / $dbu}}] um"

# Return the way between two points and its length in um
# Both ends on one side of the middle rows: across, then up or down. Otherwise through the shortest opening.
proc way {from to} {
  global notch_y openings dbu
  lassign $from fx fy
  lassign $to tx ty
  if {($fy < $notch_y) == ($ty < $notch_y)} {
    set points [list $from [list $tx $fy] $to]
  } else {
    set best 1e15
    foreach opening $openings {
      set length [expr {abs($opening - $fx) + abs($ty - $fy) + abs($tx - $opening)}]
      if {$length < $best} {
        set best $length
        set points [list $from [list $opening $fy] [list $opening $ty] $to]
      }
    }
  }
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + (abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])) / double($dbu)}]
  }
  return [list $points $length]
}

# Build a spine from each clock's pin to each region and to the SRAMs on each side
# A slot's spine carries only that slot's branches, so that its gate copies share the spine up to where the
# first one leaves it, and the far ends are reached in as few stages as the distance allows. The SRAMs get
# spines of their own, since the farthest must be clocked their lead ahead of the registers.
set hung {}
foreach clock {clk ring_clk} {
  set port [$block findBTerm $clock]
  set box [$port getBBox]
  set pin [free_point [$box xCenter] [$box yCenter]]

  # Collect the branch drivers and SRAM pins to reach, by region
  set targets {}
  foreach branch $branches {
    lassign $branch branch_clock region driver input
    if {$branch_clock eq $clock} { lappend targets [list $region $input {*}[$driver getLocation]] }
  }
  if {$clock eq "clk"} {
    foreach iterm $early {
      set inst [$iterm getInst]
      set pins [expr {[$inst getMaster] eq $gate_master ? [[[$inst findITerm GCLK] getNet] getITerms] : [list $iterm]}]
      set sram_pin [lindex [lmap term $pins {expr {[[[$term getInst] getMaster] isBlock] ? $term : [continue]}}] 0]
      set box [$sram_pin getBBox]
      set place [free_point [$box xCenter] [$box yCenter]]
      if {$inst ne [$sram_pin getInst]} { $inst setLocation {*}$place }
      set side [expr {[lindex $place 1] < $notch_y ? "south" : "north"}]
      lappend targets [list sram_$side $iterm {*}$place]
      lappend hung [list $iterm $sram_pin]
    }
  }
  set groups [dict create]
  foreach target $targets { dict lappend groups [lindex $target 0] $target }
  set south_ys [lmap target $targets {expr {[lindex $target 3] < $notch_y ? [lindex $target 3] : [continue]}}]
  set band_y [expr {round([tcl::mathop::+ {*}$south_ys] / double([llength $south_ys]))}]

  # Lay out one spine a group, along the group's mean height out to its farthest member
  # The port drives the SRAM spines and one buffer, which drives the first buffer of every other spine beside it.
  set root [add_buffer ${clock}_spine_root sg13g2_buf_16 [$port getNet] {*}$pin]
  set spine {}
  set spine_group [dict create]
  dict for {group members} $groups {
    set ys [lmap target $members {lindex $target 3}]
    set line_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set far_x [tcl::mathfunc::max {*}[lmap target $members {lindex $target 2}]]
    set points [lindex [way [list [lindex $pin 0] $band_y] [list $far_x $line_y]] 0]
    if {$line_y < $notch_y} { set points [list [list [lindex $pin 0] $line_y] [list $far_x $line_y]] }
    set first [llength $spine]
    trunk ${clock}_spine_$group [expr {[string match sram_* $group] ? [$port getNet] : $root}] [list $pin {*}$points] 0.0
    foreach entry [lrange $spine $first end] { dict set spine_group [lindex $entry 0] $group }
  }

  # Hang each target on its group's spine where it reaches the target by the shortest way
  # A branch leaves the spine at a buffer, so that the spine's wire carries no load part way. Of two ways
  # within spine_tie um, the target takes the one that leaves the spine later. SRAM pins close to the spine
  # join its net at the nearest point, the rest get a chain of their own.
  set hangs 0
  foreach target $targets {
    lassign $target group iterm x y
    set best ""
    foreach entry $spine {
      lassign $entry net reached stretch
      if {[dict get $spine_group $net] ne $group || [llength [loads $net]] > $spine_fanout} continue
      if {![string match sram_* $group]} { set stretch [lrange $stretch 0 0] }
      set offset 0.0
      foreach from $stretch to [lrange $stretch 1 end] {
        lassign $from ax ay
        if {$to eq ""} { set to $from }
        lassign $to bx by
        set px [expr {max(min($ax, $bx), min(max($ax, $bx), $x))}]
        set py [expr {max(min($ay, $by), min(max($ay, $by), $y))}]
        set leaves [expr {$reached + ($offset + abs($px - $ax) + abs($py - $ay)) / double($dbu)}]
        set route [way [list $px $py] [list $x $y]]
        set total [expr {$leaves + [lindex $route 1]}]
        if {$best eq "" || $total < [lindex $best 0] - $spine_tie || ($total < [lindex $best 0] + $spine_tie && $leaves > [lindex $best 1])} {
          set best [list $total $leaves $net $route]
        }
        set offset [expr {$offset + abs($bx - $ax) + abs($by - $ay)}]
      }
    }
    lassign $best total leaves net route
    if {[string match sram_* $group] && [lindex $route 1] <= $sram_stub} {
      set end $net
    } else {
      set kept $spine
      set end [trunk ${clock}_hang_[incr hangs] $net [lindex $route 0] $leaves]
      set spine $kept
    }
    $iterm disconnect
    $iterm connect $end
    puts [format "trunk %s: %s %s/%s at %.0f um from the pin, %.0f um off the spine" $clock $group \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $total [lindex $route 1]]
  }
}
detailed_placement

# Time the propagated clocks
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Read a pin's clock arrival in ns, midway between early and late
proc arrival {iterm clock {corner slow}} {
  set pin [lindex [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 0]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock $corner]} { return "" }
  return [expr {[dict get $times $clock $corner] * 1e9}]
}

# Put delay buffers ahead of a pin and return how many
# The delay of each kind of buffer is measured on those already placed, so that the rounds converge from
# below. Only part of the shortfall is filled in one round.
set pad_delay [dict create sg13g2_buf_4 0.12 sg13g2_buf_1 0.08]
set pads {}
set pad_share 0.85
set pad_least 0.75
proc pad {input short place} {
  global pad_delay pads
  set net [$input getNet]
  set added 0
  set short [expr {$short * $::pad_share}]
  foreach {master delay} $pad_delay {
    while {$short >= $delay * $::pad_least} {
      set name clock_pad_[llength $pads]
      set net [add_buffer $name $master $net {*}$place]
      lappend pads [list $name $master]
      set short [expr {$short - $delay}]
      incr added
    }
  }
  $input disconnect
  $input connect $net
  return $added
}

# Take out the delay buffer right ahead of a pin and return how many
proc unpad {input} {
  set source [driver [$input getNet]]
  if {$source eq "" || ![string match clock_pad_* [[$source getInst] getName]]} { return 0 }
  set buffer [$source getInst]
  set net [$input getNet]
  $input disconnect
  $input connect [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  return 1
}

# Measure the pad delays placed so far
proc measure_pads {} {
  global pads pad_delay block
  set delays [dict create]
  foreach entry $pads {
    lassign $entry name master
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} continue
    foreach clock {clk ring_clk} {
      set in [arrival [$buffer findITerm A] $clock]
      set out [arrival [$buffer findITerm X] $clock]
      if {$in ne "" && $out ne ""} {
        dict lappend delays $master [expr {$out - $in}]
        break
      }
    }
  }
  dict for {master values} $delays {
    dict set pad_delay $master [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  puts "delay buffers: [dict map {master delay} $pad_delay {format %.3f $delay}] ns"
}

# Balance the branches
# Each round times every branch's mean register arrival and puts delay buffers ahead of the branch drivers
# that are early against the latest branch of their clock in the first round, and takes the last one out
# again where a branch ends late. A branch near the pin is mostly delay buffers and one far out mostly wire,
# and cells speed up more than wires at the fast corner, so the arrival balanced leans fast_weight towards the
# fast one, scaled to the slow corner.
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  if {[llength $pads]} { measure_pads }
  set slow_means [dict create]
  set fast_means [dict create]
  foreach branch $branches {
    lassign $branch clock region driver input group
    foreach corner {slow fast} {
      set times [lmap iterm $group {
        set at [arrival $iterm $clock $corner]
        expr {$at eq "" ? [continue] : $at}
      }]
      dict set ${corner}_means $clock [$driver getName] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  if {$round == 1} {
    set scale [dict map {clock values} $slow_means {
      expr {[tcl::mathop::+ {*}[dict values $values]] / [tcl::mathop::+ {*}[dict values [dict get $fast_means $clock]]]}
    }]
  }
  set means [dict map {clock values} $slow_means {
    dict map {name slow} $values {
      expr {(1 - $fast_weight) * $slow + $fast_weight * [dict get $scale $clock] * [dict get $fast_means $clock $name]}
    }
  }]
  if {$round == 1} {
    set latest [dict map {clock values} $means {tcl::mathfunc::max {*}[dict values $values]}]

    # Hold the registers late enough for the latest SRAM pin to keep most of its lead
    set sram_latest [tcl::mathfunc::max {*}[lmap entry $hung {arrival [lindex $entry 1] clk}]]
    set floor [expr {$sram_latest + $sram_clock_lead - $sram_lead_give}]
    puts [format "balance: latest clk branch %.3f ns, latest SRAM pin %.3f ns" [dict get $latest clk] $sram_latest]
    if {[dict get $latest clk] < $floor} { dict set latest clk $floor }
  }
  set added 0
  foreach branch $branches {
    lassign $branch clock region driver input
    set short [expr {[dict get $latest $clock] - [dict get $means $clock [$driver getName]]}]
    puts [format "balance round %d: %s %s %s, %.0f ps early" $round $clock $region [$driver getName] [expr {$short * 1000}]]
    if {$short > $branch_tolerance} {
      incr added [pad $input $short [$driver getLocation]]
    } elseif {$round > 1 && -$short > $pad_least * [dict get $pad_delay sg13g2_buf_1]} {
      incr added [unpad $input]
    }
  }
  detailed_placement
  puts "balance round $round: $added delay buffers"
  set pad_share 1.0
  set pad_least 0.6
  if {!$added} break
}

# Trim each SRAM clock pin to its lead
set pad_share 0.85
set pad_least 0.75
estimate_parasitics -placement
sta::worst_slack_cmd max
set mean [mean_clock_arrival clk slow]
set target [expr {$mean - $sram_clock_lead}]
for {set round 1} {$round <= 6} {incr round} {
  measure_pads
  set added 0
  foreach entry $hung {
    lassign $entry iterm pin
    set short [expr {$target - [arrival $pin clk]}]
    puts [format "lead round %d: %s/%s %.0f ps early" $round [[$pin getInst] getName] [[$pin getMTerm] getName] [expr {$short * 1000}]]
    if {$short > $sram_lead_tolerance} {
      set box [$iterm getBBox]
      incr added [pad $iterm $short [list [$box xCenter] [$box yCenter]]]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  if {!$added} break
}

write_db $build_dir/cts.odb

# Report the pads and the SRAM clock pins against the mean
report_figure $report clk_mean_arrival_slow_ns [format %.3f [mean_clock_arrival clk slow]]
report_figure $report ring_clk_mean_arrival_slow_ns [format %.3f [mean_clock_arrival ring_clk slow]]
report_figure $report clock_branches [llength $branches]
report_figure $report clock_delay_buffers [llength [lmap entry $pads {expr {[$block findInst [lindex $entry 0]] eq "NULL" ? [continue] : 1}}]]
foreach entry $hung {
  lassign $entry iterm pin
  report_figure $report "sram_clock_lead_ns [[$pin getInst] getName]/[[$pin getMTerm] getName]" \
    [format %.3f [expr {$mean - [arrival $pin clk]}]]
}
