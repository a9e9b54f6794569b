# SRAM clock trim on extracted parasitics
# Run inside an ECO round, after the round's extraction has been read. The tree stage set the SRAM leads on
# placement estimates, which make a long clock wire slower than its route, so a pin at the end of one leads by up
# to 0.3 ns more once routed. A pin that leads by more than its window allows gets delay buffers ahead of it.
# The count is rounded down, because the next round's extraction judges the result and a buffer can't be taken
# out of a routed design.

# Read a pin's slow-corner clock arrival in ns, midway between early and late
proc trim_arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} { return "" }
  return [expr {[dict get $times $clock slow] * 1e9}]
}

proc trim_pin {iterm} {
  return [lindex [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 0]
}

# Put delay buffers ahead of a pin until the shortfall is used up, and return how many
proc trim_pad {iterm short delay {master sg13g2_buf_4} {prefix clock_trim}} {
  set count [expr {int(floor($short / $delay))}]
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set place [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  set pin [trim_pin $iterm]
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}_[incr ::trim_count]
    insert_buffer -buffer_cell $master -load_pins $pin -location $place -buffer_name $name -net_name ${name}_net
  }
  return $count
}

# Trim the SRAM clock pins
proc trim_clocks {report prefix deadband lead} {
  set block [ord::get_db_block]
  set ::trim_count 0
  sta::worst_slack_cmd max

  # Find each SRAM clock pin, and the pin that takes its delay buffers: its own, or its gate's clock input
  set sram_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set source [[lindex [lmap term [[$iterm getNet] getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getInst]
      if {[string match sg13g2_slgcp_* [[$source getMaster] getName]]} {
        lappend sram_pins [list [$source findITerm CLK] $iterm]
      } else {
        lappend sram_pins [list $iterm $iterm]
      }
    }
  }
  report_figure $report ${prefix}_sram_clock_pins [llength $sram_pins]

  # Measure a delay buffer's delay on those that the tree stage placed
  set delays {}
  foreach inst [$block getInsts] {
    if {![string match clock_pad_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_4"} continue
    foreach clock {clk ring_clk} {
      set in [trim_arrival [trim_pin [$inst findITerm A]] $clock]
      set out [trim_arrival [trim_pin [$inst findITerm X]] $clock]
      if {$in ne "" && $out ne ""} { lappend delays [expr {$out - $in}] }
    }
  }
  if {![llength $delays]} { error "clock trim: no delay buffer of the tree stage to measure" }
  set delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  report_figure $report ${prefix}_clock_pad_delay_ns [format %.3f $delay]

  # Pad the pins that lead the registers by more than the lead and its deadband
  set mean [mean_clock_arrival clk slow]
  set added 0
  foreach entry $sram_pins {
    lassign $entry input pin
    set early [expr {$mean - [trim_arrival [trim_pin $pin] clk] - $lead}]
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    report_figure $report "${prefix}_sram_clock_lead_ns $name" [format %.3f [expr {$early + $lead}]]
    if {$early > $deadband} {
      incr added [trim_pad $input $early $delay]
    }
  }
  report_figure $report ${prefix}_sram_clock_pads $added
  sta::worst_slack_cmd max
}

# Register clock trim on extracted parasitics
# The tree stage balanced its branches on placement estimates, to about 220 ps of clk skew at slow, and the
# routed tree spreads to 340 to 400 ps. Each leaf buffer whose registers all arrive more than the window ahead of
# the latest register gets delay buffers ahead of it, as many as leave its latest register at least late_guard
# ahead of the latest. Only leaves are padded: a delay buffer ahead of a larger tree buffer is slower by a third,
# and would carry its branch past the latest. The pads are planned on the extraction without fill, on which the
# skew is judged, and put in once the filled extraction has been read too, since a SPEF read after an edit would
# not match the nets.
proc plan_register_trim {report prefix window late_guard} {
  set block [ord::get_db_block]

  # Register arrivals at slow, by leaf
  set leaves [dict create]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set times {}
  dict for {pin corners} [dict get $latencies clk] {
    if {![dict exists $corners slow]} continue
    set time [expr {[dict get $corners slow] * 1e9}]
    lappend times $time
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaves $net $time
  }
  set latest [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  report_figure $report ${prefix}_clk_skew_before_trim_ps [format %.0f [expr {($latest - $earliest) * 1000}]]

  # Measure a small delay buffer's delay on those that earlier rounds put ahead of leaves, else on the tree stage's
  set master sg13g2_buf_1
  foreach pattern {*_register_pad_* clock_pad_*} {
    set delays {}
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
      set in [trim_arrival [trim_pin [$inst findITerm A]] clk]
      set out [trim_arrival [trim_pin [$inst findITerm X]] clk]
      if {$in ne "" && $out ne ""} { lappend delays [expr {$out - $in}] }
    }
    if {[llength $delays]} break
  }
  if {![llength $delays]} { error "clock trim: no $master delay buffer to measure" }
  set delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  report_figure $report ${prefix}_register_pad_delay_ns [format %.3f $delay]

  # Plan the pads of the early leaves whose nets drive registers alone
  set plan {}
  dict for {net arrivals} $leaves {
    set driver ""
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {![[[$iterm getInst] getMaster] isSequential]} {
        incr others
      }
    }
    if {$driver eq "" || $others || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    set short [expr {$latest - $window - [tcl::mathfunc::min {*}$arrivals]}]
    if {$short <= 0} continue
    set count [expr {int(ceil($short / $delay))}]
    set room [expr {int(floor(($latest - $late_guard - [tcl::mathfunc::max {*}$arrivals]) / $delay))}]
    set count [expr {min($count, $room)}]
    if {$count >= 1} { lappend plan [list [$driver getName] $count $delay] }
  }
  return $plan
}

# Put in the planned pads
proc pad_registers {report prefix plan} {
  set block [ord::get_db_block]
  set ::trim_count 0
  set added 0
  foreach entry $plan {
    lassign $entry name count delay
    set driver [$block findInst $name]
    trim_pad [$driver findITerm A] [expr {($count + 0.5) * $delay}] $delay sg13g2_buf_1 ${prefix}_register_pad
    incr added $count
  }
  report_figure $report ${prefix}_register_clock_pads $added
  report_figure $report ${prefix}_register_clock_padded_leaves [llength $plan]
  sta::worst_slack_cmd max
}
