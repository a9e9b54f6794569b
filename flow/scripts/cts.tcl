# Clock tree

source flow/scripts/open.tcl
open_stage $build_dir/place.odb
exclude_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the driver of a net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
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
    lappend early [list $iterm $net]
    $iterm disconnect
  }
}
global_connect
detailed_placement
puts "SRAM clock pins held back: [llength $early]"

# Build the tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets -obstruction_aware
detailed_placement

# Measure the tree at the slow corner
set ::clock_tree_built 1
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
set report $build_dir/reports/cts.txt
file delete -force $report
report_figure $report clk_mean_arrival_slow_ns [format %.3f $mean]
report_figure $report ring_clk_mean_arrival_slow_ns [format %.3f [mean_clock_arrival ring_clk slow]]

# Read a pin's slow-corner rising clock arrival in ns
proc arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [lindex [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 0]
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  if {![dict exists $times [list clk slow rise]]} { return "" }
  return [expr {[dict get $times [list clk slow rise]] * 1e9}]
}

# List the nets of the tree below a net, not through gates
proc tree_nets {net} {
  set found [list $net]
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend found $out
          lappend next $out
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Hang each SRAM clock pin on the tree net nearest in place whose arrival is nearest the lead
foreach entry $early {
  lassign $entry iterm root
  set inst [$iterm getInst]
  set target [expr {$mean - $sram_clock_lead}]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set target [expr {$target - 0.25}]
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_cost 1e9
  foreach net [tree_nets $root] {
    set source [driver $net]
    if {$source eq "" || [llength [$net getITerms]] > 7} continue
    set at [arrival $source]
    if {$at eq ""} continue
    lassign [[$source getInst] getLocation] sx sy
    set distance [expr {(abs($sx - $x) + abs($sy - $y)) / double($dbu)}]
    set cost [expr {abs($at - $target) + $distance / 2000.0}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} { error "no tree net for [$inst getName]/[[$iterm getMTerm] getName]" }
  $iterm connect $best
}

write_db $build_dir/cts.odb

# Report the SRAM clock pins against the mean
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set at [arrival $iterm]
    if {$at eq ""} { error "[$inst getName]/$pin has no clock arrival" }
    report_figure $report "sram_clock_lead_ns [$inst getName]/$pin" [format %.3f [expr {$mean - $at}]]
  }
}
