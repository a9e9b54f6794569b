# Scan chains

source flow/scripts/open.tcl
open_stage $build_dir/gplace.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find a port's net
proc port_net {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} { error "no port $name" }
  return [$term getNet]
}

# Sort the scan flops into chains by clock and slot
# Chains 0 to 3 hold the clk flops of slots 0 to 3, chain 4 the other clk flops and chain 5 the ring_clk flops.
set slot_chains [expr {$scan_chains - 2}]
set chain_of [dict create]
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst findITerm SCD] eq "NULL"} {
      error "[$inst getName] on $clock is no scan flop"
    }
    if {$clock eq "ring_clk"} {
      set chain [expr {$scan_chains - 1}]
    } elseif {[regexp {slot[^0-9.]*([0-9]+)[^.]*\.} [$inst getName] -> slot]} {
      if {$slot >= $slot_chains} { error "slot $slot has no chain of its own" }
      set chain $slot
    } else {
      set chain $slot_chains
    }
    if {[dict exists $chain_of $inst] && [dict get $chain_of $inst] != $chain} {
      error "[$inst getName] is clocked by both domains"
    }
    dict set chain_of $inst $chain
  }
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chain_of $inst]} {
    error "scan flop [$inst getName] has no clock"
  }
}

# Pair each synchronizer's first stage with the stage it feeds
# A chain then never ends on a first stage, and a first stage drives only its own second stage.
set second_of [dict create]
set is_second [dict create]
dict for {inst chain} $chain_of {
  if {![string match *sync* [$inst getName]]} continue
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  foreach load [$net getITerms] {
    set next [$load getInst]
    if {$next eq $inst || [[$load getMTerm] getName] ne "D"} continue
    if {[dict exists $chain_of $next] && [string match *sync* [$next getName]]} {
      dict set second_of $inst $next
      dict set is_second $next 1
    }
  }
}
puts "synchronizer pairs: [dict size $second_of]"

# Order each chain in a serpentine over bands of the die
set band [expr {round($scan_band * $dbu)}]
set members [dict create]
dict for {inst chain} $chain_of {
  if {[dict exists $is_second $inst]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend members $chain [list $row $key $inst]
}

set scan_enable [port_net scan_en]
set report [open $build_dir/reports/scan.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {![dict exists $members $chain]} { error "chain $chain is empty" }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $members $chain]]] {
    set inst [lindex $entry 2]
    lappend order $inst
    if {[dict exists $second_of $inst]} { lappend order [dict get $second_of $inst] }
  }

  # Stitch scan_in through the flops
  set previous [port_net scan_in\[$chain\]]
  foreach inst $order {
    foreach {pin net} [list SCE $scan_enable SCD $previous] {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[string map {/ _} [$inst getName]]"]
      [$inst findITerm Q] connect $previous
    }
  }

  # Drive scan_out through a buffer beside the last flop
  set last [lindex $order end]
  if {[dict exists $second_of $last]} { error "chain $chain ends on a synchronizer's first stage" }
  set output [port_net scan_out\[$chain\]]
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[[$tie getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        set used 0
        foreach other [$tie getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $tie }
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  puts $report "chain $chain length [llength $order] first [[lindex $order 0] getName] last [$last getName]"
  puts "chain $chain: [llength $order] flops"
}
close $report

# Share the tie cells among nearby pins
# The floorplan gives each tied pin a tie cell of its own, because nothing is placed yet: 4,618 cells, 1.6% of the
# core. Once placed, pins within tie_span um of one another share one cell, and a cell keeps 2 of the library's 8
# loads free for the antenna diodes that routing may add, which the resizer counts as loads.
set tie_span 60.0
set tie_fanout 6
set span [expr {round($tie_span * $dbu)}]
set ties_before 0
set ties_removed 0
foreach {master_name output_pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set master [[ord::get_db] findMaster $master_name]

  # Collect the tie cells that drive one input pin, and file the pins by place
  set pins [dict create]
  set grid [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    incr ties_before
    set net [[$inst findITerm $output_pin] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} continue
    set box [[lindex $loads 0] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    dict set pins $inst [list $x $y [lindex $loads 0] $net]
    dict lappend grid [list [expr {$x / $span}] [expr {$y / $span}]] $inst
  }

  # Join each pin, from the south-west, with its nearest free neighbours within the span
  set order [lsort -integer -index 1 [lsort -integer -index 0 [lmap {inst entry} $pins {list [lindex $entry 0] [lindex $entry 1] $inst}]]]
  set taken [dict create]
  foreach entry $order {
    lassign $entry x y seed
    if {[dict exists $taken $seed]} continue
    dict set taken $seed 1
    set column [expr {$x / $span}]
    set row [expr {$y / $span}]
    set near {}
    for {set dx -1} {$dx <= 1} {incr dx} {
      for {set dy -1} {$dy <= 1} {incr dy} {
        set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
        if {![dict exists $grid $key]} continue
        foreach other [dict get $grid $key] {
          if {[dict exists $taken $other]} continue
          lassign [dict get $pins $other] ox oy
          set distance [expr {abs($ox - $x) + abs($oy - $y)}]
          if {$distance <= $span} { lappend near [list $distance $other] }
        }
      }
    }
    set group [lrange [lsort -integer -index 0 $near] 0 [expr {$tie_fanout - 2}]]
    if {![llength $group]} continue
    set seed_net [lindex [dict get $pins $seed] 3]
    set sum_x $x
    set sum_y $y
    foreach member $group {
      set other [lindex $member 1]
      dict set taken $other 1
      lassign [dict get $pins $other] ox oy iterm net
      $iterm disconnect
      $iterm connect $seed_net
      odb::dbInst_destroy $other
      odb::dbNet_destroy $net
      incr ties_removed
      set sum_x [expr {$sum_x + $ox}]
      set sum_y [expr {$sum_y + $oy}]
    }
    set count [expr {[llength $group] + 1}]
    $seed setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  }
}
puts "tie cells: $ties_before, of which $ties_removed are shared out"

# Connect the new cells' supplies
global_connect

write_db $build_dir/scan.odb
