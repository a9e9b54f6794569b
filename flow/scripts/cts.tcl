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
# The tree builder would balance them with the registers, so they are hung on the finished tree instead.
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
      set net [[[$source getInst] findITerm CLK] getNet]
    }
    lappend early [list $iterm $net $inst]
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

# Split pins into groups by location
# A few rounds of k-means from seeds spread along the wider side, so that each group stands compact.
proc split_by_place {iterms count} {
  set points [lmap iterm $iterms {
    set box [$iterm getBBox]
    list [$box xCenter] [$box yCenter] $iterm
  }]
  if {$count <= 1} { return [list $iterms] }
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
  return [lmap group $groups {expr {[llength $group] ? [lmap point $group {lindex $point 2}] : [continue]}}]
}

# Cut the sinks into branches
# Each gate's sinks, and each clock's free flops, are split into groups of about branch_sinks flops. A gate
# keeps its first group, and each other group gets a copy of the gate with the same enable. A group of free
# flops gets a root buffer. Each branch driver stands at the centroid of its flops and belongs to the region
# of the slot that most of its flops serve.
set branches {}
set branch_nets {}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set sinks [loads $net]
  set groups [split_by_place $sinks [expr {int(ceil([llength $sinks] / double($branch_sinks)))}]]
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
    lappend branches [list clk [slot_of [$gate getName]] $driver [$driver findITerm CLK] $group]
    lappend branch_nets [[[$driver findITerm GCLK] getNet] getName]
  }
}
foreach clock {clk ring_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  set sinks [dict get $free $clock]
  set groups [split_by_place $sinks [expr {int(ceil([llength $sinks] / double($branch_sinks)))}]]
  foreach group $groups index [lsearch -all $groups *] {
    set slots [dict create]
    foreach iterm $group { dict incr slots [slot_of [[$iterm getInst] getName]] }
    set region [lindex [lsort -stride 2 -index 1 -integer -decreasing $slots] 0]
    set name ${clock}_root_$index
    set root_net [add_buffer $name sg13g2_buf_8 $port_net {*}[centroid $group]]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $root_net
    }
    set driver [$block findInst $name]
    lappend branches [list $clock $region $driver [$driver findITerm A] $group]
    lappend branch_nets [$root_net getName]
  }
}
foreach branch $branches {
  lassign $branch clock region driver input group
  puts "clock branch [$driver getName]: $clock, $region, [llength $group] flops"
}
detailed_placement

# Build the leaf levels below every branch driver
clock_tree_synthesis -buf_list $cts_buffers -root_buf sg13g2_buf_8 -clk_nets [join $branch_nets " "] \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets
detailed_placement

# Split the leaves that the builder left over the sink limit
# A copy of the leaf buffer beside it takes the sinks furthest from it.
set split 0
foreach net [$block getNets] {
  set source [driver $net]
  if {$source eq "" || ![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} continue
  set sinks [lmap iterm [loads $net] {
    expr {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] getMaster] ne $gate_master ? $iterm : [continue]}
  }]
  if {[llength $sinks] <= $cts_cluster_size} continue
  set inst [$source getInst]
  set input [[$inst findITerm A] getNet]
  lassign [$inst getLocation] x y
  set far [lsort -real -decreasing -index 1 [lmap iterm $sinks {
    set box [$iterm getBBox]
    list $iterm [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
  }]]
  set output [add_buffer [$inst getName]_split [[$inst getMaster] getName] $input $x $y]
  foreach entry [lrange $far 0 [expr {[llength $sinks] / 2 - 1}]] {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $output
  }
  incr split
}
puts "leaves split: $split"
detailed_placement

# Place a chain of trunk buffers through points and return the net at its end
# A buffer stands about every trunk_step um along the way, and the last one at the end.
proc trunk {name input points} {
  global dbu trunk_step
  set legs {}
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lappend legs [list {*}$from {*}$to]
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {max(1, int(ceil($length / $dbu / $trunk_step)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    foreach leg $legs {
      lassign $leg ax ay bx by
      set span [expr {abs($bx - $ax) + abs($by - $ay)}]
      if {$along <= $span || $leg eq [lindex $legs end]} break
      set along [expr {$along - $span}]
    }
    set fraction [expr {$span > 0 ? min(1.0, $along / $span) : 1.0}]
    set x [expr {round($ax + ($bx - $ax) * $fraction)}]
    set y [expr {round($ay + ($by - $ay) * $fraction)}]
    set net [add_buffer ${name}_$index sg13g2_buf_16 $net $x $y]
    lappend ::trunk_nets $net
  }
  return $net
}

# Find the openings through the middle SRAM rows
# No signal crosses an SRAM row from north to south, so a branch to the west arm turns north in the west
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

# Build each trunk from its pin to a hub in the south band and on to a tap in each region
# The hub stands in the south band in line with the pin. A region in the west arm is reached through the
# opening that gives it the shortest way.
set trunk_nets {}
foreach clock {clk ring_clk} {
  set port [$block findBTerm $clock]
  set box [$port getBBox]
  set pin [free_point [$box xCenter] [$box yCenter]]
  set members [dict create]
  foreach branch $branches {
    lassign $branch branch_clock region driver
    if {$branch_clock eq $clock} { dict lappend members $region $driver }
  }
  set tap_points [dict map {region drivers} $members {
    set x 0.0
    set y 0.0
    foreach driver $drivers {
      lassign [$driver getLocation] dx dy
      set x [expr {$x + $dx}]
      set y [expr {$y + $dy}]
    }
    list [expr {round($x / [llength $drivers])}] [expr {round($y / [llength $drivers])}]
  }]
  set south [lmap {region point} $tap_points {expr {[lindex $point 1] < $notch_y ? [lindex $point 1] : [continue]}}]
  set hub [free_point [lindex $pin 0] [expr {round([tcl::mathop::+ {*}$south] / [llength $south])}]]
  set hub_net [trunk ${clock}_trunk [$port getNet] [list $pin $hub]]
  set taps [dict create]
  dict for {region point} $tap_points {
    lassign $hub hx hy
    lassign $point tx ty
    if {$ty < $notch_y} {
      set way [list $hub [list $tx $hy] $point]
    } else {
      set best_length 1e15
      foreach opening $openings {
        set length [expr {abs($opening - $hx) + abs($ty - $hy) + abs($tx - $opening)}]
        if {$length < $best_length} {
          set best_length $length
          set way [list $hub [list $opening $hy] [list $opening $ty] $point]
        }
      }
    }
    dict set taps $region [trunk ${clock}_tap_$region $hub_net $way]
  }

  # Move the branch drivers from the port net to their taps
  foreach branch $branches {
    lassign $branch branch_clock region driver input
    if {$branch_clock ne $clock} continue
    $input disconnect
    $input connect [dict get $taps $region]
  }
}
detailed_placement

# Time the propagated clocks
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Read a pin's slow-corner clock arrival in ns, midway between early and late
proc arrival {iterm clock} {
  set pin [lindex [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 0]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} { return "" }
  return [expr {[dict get $times $clock slow] * 1e9}]
}

# Hang each SRAM clock pin on the trunk
# The pin joins the trunk net nearest in place whose arrival leaves room for its lead, through a buffer
# beside that net's driver so that the trunk sees one small load. Delay buffers go in later beside the pin.
estimate_parasitics -placement
sta::worst_slack_cmd max
set mean [mean_clock_arrival clk slow]
set candidates {}
foreach net $trunk_nets {
  set load [lindex [loads $net] 0]
  set at [arrival $load clk]
  if {$at eq ""} continue
  set source [driver $net]
  lappend candidates [list $net $at [[$source getInst] getLocation]]
}
set hung {}
foreach entry $early {
  lassign $entry iterm root macro
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set best ""
  set best_cost 1e15
  foreach candidate $candidates {
    lassign $candidate net at place
    set distance [expr {(abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)) / double($dbu)}]
    set cost [expr {$distance + 3000.0 * max(0.0, $at - ($mean - $sram_clock_lead - 0.5))}]
    if {$cost < $best_cost} {
      set best [list $net $place]
      set best_cost $cost
    }
  }
  lassign $best net place
  set name sram_clock_[llength $hung]
  $iterm connect [add_buffer $name sg13g2_buf_8 $net {*}$place]
  set pins [expr {[$inst getMaster] eq $gate_master ? [[[$inst findITerm GCLK] getNet] getITerms] : [list $iterm]}]
  set pin [lindex [lmap term $pins {expr {[[[$term getInst] getMaster] isBlock] ? $term : [continue]}}] 0]
  lappend hung [list $iterm $pin]
}
detailed_placement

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

# Measure the pad delays placed so far
proc measure_pads {} {
  global pads pad_delay block
  set delays [dict create]
  foreach entry $pads {
    lassign $entry name master
    set buffer [$block findInst $name]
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
# Each round times every branch's mean register arrival at slow and puts delay buffers ahead of the branch
# drivers that are early against the latest branch of their clock in the first round.
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  if {[llength $pads]} { measure_pads }
  set means [dict create]
  foreach branch $branches {
    lassign $branch clock region driver input group
    set times [lmap iterm $group {
      set at [arrival $iterm $clock]
      expr {$at eq "" ? [continue] : $at}
    }]
    dict set means $clock [$driver getName] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  if {$round == 1} {
    set latest [dict map {clock values} $means {tcl::mathfunc::max {*}[dict values $values]}]
  }
  set added 0
  foreach branch $branches {
    lassign $branch clock region driver input
    set short [expr {[dict get $latest $clock] - [dict get $means $clock [$driver getName]]}]
    puts [format "balance round %d: %s %s %s, %.0f ps early" $round $clock $region [$driver getName] [expr {$short * 1000}]]
    if {$short > $branch_tolerance} {
      incr added [pad $input $short [$driver getLocation]]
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
report_figure $report clock_delay_buffers [llength $pads]
foreach entry $hung {
  lassign $entry iterm pin
  report_figure $report "sram_clock_lead_ns [[$pin getInst] getName]/[[$pin getMTerm] getName]" \
    [format %.3f [expr {$mean - [arrival $pin clk]}]]
}
