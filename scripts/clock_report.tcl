# Clock tree report
# Run as: CHECK_DB=build/flow/cts.odb [CHECK_SPEF=file] openroad -no_init -exit scripts/clock_report.tcl

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {$database eq "" || ![file exists $database]} {
  puts "clock_report: FAIL, no database '$database'"
  exit 1
}

# Limits
# A leaf drives at most 6 sinks, so that flops added by the late change can join existing leaves.
# Port budgets count from each domain's mean register arrival, and sign-off holds port registers to 300 ps from
# it at 6.666 ns (the larger of its 2% and 300 ps). A spread of at most 300 ps keeps every register that close
# wherever the mean falls, so that any register can serve a port. ring_clk gets 2% of its 20 ns period.
set leaf_sink_limit 6
set late_config_flops 8
set stage6_free_places 2
set skew_bound_ps [dict create clk 300 ring_clk 400]
set sram_lead_target_ns 0.8
set sram_lead_window_ns 0.2

# Read both corners and the database
set_thread_count 4
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
  foreach lib $libs { read_liberty -corner $corner $lib }
}
read_db $database
set block [ord::get_db_block]
puts "clock_report: read $database"

# Apply a bad-input case to the loaded copy
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
  puts "clock_report: applied $::env(CHECK_CASE)"
}

# Propagate the clocks through the built tree
set ::clock_tree_built 1
read_sdc constraints/sbd_func.sdc
source $platform_dir/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  # A name with CORNER in it gives each corner its own file
  foreach corner [dict keys $corner_libs] {
    set spef [string map [list CORNER $corner] $::env(CHECK_SPEF)]
    if {![file exists $spef]} {
      puts "clock_report: FAIL, no parasitics '$spef'"
      exit 1
    }
    read_spef -corner $corner $spef
    puts "clock_report: read $spef for the $corner corner"
  }

  # Refuse a SPEF that leaves a loaded net out
  # A net without parasitics times as a bare pin load, which shortens the tree by more than a nanosecond here.
  # Outputs that drive nothing (the tree builder's dummy loads, unread SRAM outputs) have no wire and pass.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found 0 partially} $annotation]} {
    puts "clock_report: FAIL, parasitics partly missing"
    exit 1
  }
  set open_drivers 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set port [$block findBTerm $name]
    set net [expr {$port ne "NULL" ? [$port getNet] : [[sta::sta_to_db_pin [get_pins $name]] getNet]}]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts "clock_report: FAIL, the loaded net of $name has no parasitics"
      exit 1
    }
    incr open_drivers
  }
  puts "clock_report: parasitics on every loaded net, $open_drivers drivers without loads"
} else {
  estimate_parasitics -placement
  puts "clock_report: parasitics estimated from placement"
}

# Walk a clock network down to its sinks
# Buffers and inverters pass the clock on, unless their output is open (the tree builder's dummy loads). Clock
# gates pass it on too, but count as sinks of the net that feeds them because they take a place on it as a flop
# would. Every net with a sink on it is a leaf.
proc walk {port} {
  set leaf_sinks [dict create]
  set leaf_members [dict create]
  set mixed 0
  set dummies 0
  set gate_of [dict create]
  set frontier [list [list [[$::block findBTerm $port] getNet] free]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net gate
      if {$net eq "NULL"} continue
      set buffers 0
      set sinks 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
          set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
          if {[$output getNet] eq "NULL"} {
            incr dummies
          } else {
            incr buffers
            lappend next [list [$output getNet] $gate]
          }
        } elseif {[regexp {^sg13g2_s?lgcp} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          incr sinks
          lappend next [list [[$inst findITerm GCLK] getNet] [$inst getName]]
        } else {
          incr sinks
          dict set gate_of $iterm $gate
          dict lappend leaf_members [$net getName] [list [$inst getName] $gate]
        }
      }
      if {$sinks} {
        dict set leaf_sinks [$net getName] $sinks
        if {$buffers} { incr mixed }
      }
    }
    set frontier $next
  }
  return [list $leaf_sinks $mixed $dummies $gate_of $leaf_members]
}

set failures 0
set networks [dict create]
foreach clock {clk ring_clk} {
  dict set networks $clock [walk $clock]
  puts "clock_report: walked the $clock tree, [dict size [lindex [dict get $networks $clock] 0]] leaves"
}

# Register arrivals per domain and corner
# Each arrival is midway between the early and the late latency, as for the port budgets.
puts "clock_report: timing the trees"
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set mean [dict create]
foreach clock {clk ring_clk} {
  if {![dict exists $latencies $clock]} {
    puts "clock_report: FAIL, $clock reaches no register"
    exit 1
  }
  set bound [dict get $skew_bound_ps $clock]
  set gate_of [lindex [dict get $networks $clock] 3]
  set groups [dict create]
  foreach corner [dict keys $corner_libs] {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
      if {![dict exists $corners $corner]} continue
      set time [expr {[dict get $corners $corner] * 1e9}]
      lappend times $time
      set iterm [sta::sta_to_db_pin $pin]
      set gate [expr {[dict exists $gate_of $iterm] ? [dict get $gate_of $iterm] : "unknown"}]
      dict lappend groups [list $gate $corner] $time
    }
    set times [lsort -real $times]
    set earliest [lindex $times 0]
    set latest [lindex $times end]
    set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {($latest - $earliest) * 1000.0}]
    dict set mean $clock $corner $average
    set verdict [expr {$skew <= $bound ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} { incr failures }
    puts [format "clock_report: %s %s: %d registers, insertion %.3f to %.3f ns, mean %.3f ns, skew %.0f ps against %d ps, %s" \
      $clock $corner [llength $times] $earliest $latest $average $skew $bound $verdict]
  }

  # Break the arrivals down by clock gate
  foreach gate [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] {
    set line [format "clock_report:   %s behind %s:" $clock $gate]
    foreach corner [dict keys $corner_libs] {
      set values [lsort -real [dict get $groups [list $gate $corner]]]
      append line [format " %s %.3f to %.3f ns," $corner [lindex $values 0] [lindex $values end]]
    }
    puts "$line [llength $values] registers"
  }
}

# SRAM clock pins against the mean register arrival
set off_target 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {A_CLK B_CLK} {
    if {[$inst findITerm $pin_name] eq "NULL"} continue
    set pin [lindex [get_pins "[$inst getName]/$pin_name"] 0]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk]} {
      puts "clock_report: FAIL, [$inst getName]/$pin_name has no clk arrival"
      incr failures
      continue
    }
    set leads {}
    foreach corner [dict keys $corner_libs] {
      dict set leads $corner [expr {[dict get $mean clk $corner] - [dict get $arrivals clk $corner] * 1e9}]
    }
    set note ""
    if {abs([dict get $leads slow] - $sram_lead_target_ns) > $sram_lead_window_ns} {
      set note ", off target"
      incr off_target
    }
    puts [format "clock_report: %s/%s leads the registers by %.3f ns at slow, %.3f ns at fast%s" \
      [$inst getName] $pin_name [dict get $leads slow] [dict get $leads fast] $note]
  }
}
puts "clock_report: $off_target SRAM clock pins more than $sram_lead_window_ns ns from the $sram_lead_target_ns ns lead at slow"
incr failures $off_target

# Sinks per leaf
foreach clock {clk ring_clk} {
  lassign [dict get $networks $clock] leaf_sinks mixed dummies
  set histogram [dict create]
  set crowded 0
  dict for {net sinks} $leaf_sinks {
    dict incr histogram $sinks
    if {$sinks > $leaf_sink_limit} {
      puts "clock_report: $clock leaf $net drives $sinks sinks, FAIL"
      incr crowded
    }
  }
  set counts [lmap sinks [lsort -integer [dict keys $histogram]] {format "%d (%d)" $sinks [dict get $histogram $sinks]}]
  set spare [tcl::mathop::+ 0 {*}[lmap sinks [dict values $leaf_sinks] {expr {max(0, $leaf_sink_limit - $sinks)}}]]
  puts "clock_report: $clock: [dict size $leaf_sinks] leaves, by sinks [join $counts {, }],\
    $mixed also drive buffers, $dummies dummy loads, $crowded over $leaf_sink_limit, $spare spare places"
  incr failures $crowded
}

# Free places for the late change
# Revision B adds 8 configuration flops to each slot, which join the leaves of the slot's configuration gate,
# and the leaves that clock each slot's stage 6 keep at least 2 free places beside it.
lassign [dict get $networks clk] leaf_sinks mixed dummies gate_of leaf_members
proc slot_of {name} {
  return [expr {[regexp {gen_slot\\?\[(\d+)} $name -> slot] ? $slot : ""}]
}
set slots [lsort -unique [lmap {net members} $leaf_members {
  set slot [slot_of [lindex $members 0 0]]
  expr {$slot eq "" ? [continue] : $slot}
}]]
foreach slot $slots {
  set config_places 0
  set stage6_places 0
  dict for {net members} $leaf_members {
    set free [expr {max(0, $leaf_sink_limit - [dict get $leaf_sinks $net])}]
    set config 0
    set stage6 0
    foreach member $members {
      lassign $member name gate
      if {[slot_of $gate] eq $slot && [string match *u_config_gate* $gate]} { set config 1 }
      if {[slot_of $name] eq $slot && [regexp {u_bit_timing|u_frame_decoder} $name]} { set stage6 1 }
    }
    if {$config} { incr config_places $free }
    if {$stage6} { incr stage6_places $free }
  }
  set verdict [expr {$config_places >= $late_config_flops && $stage6_places >= $stage6_free_places ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} { incr failures }
  puts "clock_report: slot $slot: $config_places free places on configuration leaves (need $late_config_flops),\
    $stage6_places on stage 6 leaves (need $stage6_free_places), $verdict"
}
if {![llength $slots]} {
  puts "clock_report: FAIL, no slot flops found on the clk leaves"
  incr failures
}

if {$failures} {
  puts "clock_report: FAIL, $failures limits missed"
  exit 1
}
puts "clock_report: PASS"
