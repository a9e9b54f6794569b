# Revision B edits on revision A's database
# Run as: REVB_START=db REVB_SYNTH=netlist REVB_OUT=dir openroad -no_init -exit flow/scripts/revb_edits.tcl

set start_db $::env(REVB_START)
set synth_netlist $::env(REVB_SYNTH)
set build_dir $::env(REVB_OUT)
set report $build_dir/reports/revb_edits.txt
file mkdir $build_dir/reports
file delete -force $report
read_db $start_db
set block [ord::get_db_block]

proc report_figure {file name value} {
  set out [open $file a]
  puts $out "$name $value"
  close $out
  puts "figure $name $value"
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return [regsub -all {\(\*[^*]*\*\)} $text ""]
}

# Split a port connection into its bits, most significant first
proc connection_bits {text} {
  set text [string trim $text]
  if {[regexp {^\{(.*)\}$} $text -> inner]} {
    return [lmap bit [split $inner ","] {string trim $bit}]
  }
  return [list $text]
}

proc net_name {bit} {
  if {[string index $bit 0] eq "\\"} { return [string range $bit 1 end] }
  return $bit
}

# The database keeps the brackets of flattened names escaped, and those of bus bits as they are
proc find_net {name} {
  foreach candidate [list [string map {[ \\[ ] \\]} $name] $name \
      [regsub {\\\[([0-9]+)\\\]$} [string map {[ \\[ ] \\]} $name] {[\1]}]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  return "NULL"
}

proc fail {message} {
  report_figure $::report revb_edits_verdict FAIL
  error "revb_edits: $message"
}

# Find the boundary's port nets in revision A's synthesized netlist
# Each kept instance's ports are connected to nets of the parent, whose names the database keeps.
set synth_text [read_text $synth_netlist]
set instances [regexp -all -inline {sbd_sync_step\s+(\\\S+|\S+)\s*\(((?:\s*\.\w+\([^;]*?\),?)+)\s*\);} $synth_text]
if {![llength $instances]} { fail "no instance of sbd_sync_step in $synth_netlist" }
set ports [dict create]
foreach {match instance connections} $instances {
  set instance [net_name [string trim $instance]]
  if {![regexp {gen_slot\[([0-9]+)\]} $instance -> slot]} { fail "no slot in $instance" }
  foreach {match port text} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
    set bits [connection_bits $text]
    set width [llength $bits]
    for {set index 0} {$index < $width} {incr index} {
      set name [expr {$width > 1 ? "$port\[[expr {$width - 1 - $index}]\]" : $port}]
      dict set ports $slot $name [net_name [lindex $bits $index]]
    }
  }
  dict set ports $slot instance $instance
}
set slots [lsort -integer [dict keys $ports]]

# Note the pins of the module's own cells on each port
# A port whose parent net lost its name to a removed buffer is found from these pins instead.
if {![regexp {module sbd_sync_step\s*\([^)]*\);(.*?)endmodule} $synth_text -> module_body]} {
  fail "no module sbd_sync_step in $synth_netlist"
}
set port_pins [dict create]
foreach {match master name connections} \
    [regexp -all -inline {(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(((?:\s*\.\w+\([^;]*?\),?)+)\s*\);} $module_body] {
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
    dict lappend port_pins [string trim $net] [list [net_name [string trim $name]] $pin]
  }
}
report_figure $report revb_slots [llength $slots]

# Read one slot's mapped patch
set patch_text [read_text $build_dir/revb_cells.v]
if {![regexp {module revb_slot_patch\s*\(([^)]*)\);(.*?)endmodule} $patch_text -> port_list body]} {
  fail "no module revb_slot_patch in revb_cells.v"
}
if {[regexp {\massign\M} $body]} { fail "revb_cells.v has an assign, which the edits do not carry" }
set patch_cells {}
foreach {match master name connections} \
    [regexp -all -inline {(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(((?:\s*\.\w+\([^;]*?\),?)+)\s*\);} $body] {
  set pins {}
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
    lappend pins $pin [net_name [string trim $net]]
  }
  lappend patch_cells [list [string trim [net_name $name]] $master $pins]
}
report_figure $report revb_patch_gates_per_slot [llength $patch_cells]
set patch_inputs {shift_size fall_0 point_late point_value hard_sync_ok resync_ok}
set patch_outputs {stepped sync_before sync}

# Name the instances and nets that each slot joins
proc find_inst_like {pattern {sequential 0}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {$sequential && ![[$inst getMaster] isSequential]} continue
    if {[regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  return $found
}

proc inst_net {inst term} {
  set iterm [$inst findITerm $term]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "no net at [$inst getName]/$term" }
  return [[$iterm getNet] getName]
}

# Check that the boundary is whole: no cell outside it reads a net inside it
# A net driven inside and read outside must be one of the output ports' nets, or lead to one through buffers.
proc boundary_leaks {slot prefix output_nets} {
  set leaks {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set stack [list [$iterm getNet]]
      while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $output_nets [$net getName]]} continue
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} continue
          set other [$load getInst]
          if {[string first $prefix [$other getName]] == 0} continue
          set master [[$other getMaster] getName]
          if {[string match sg13g2_buf_* $master]} {
            lappend stack [[$other findITerm X] getNet]
          } else {
            lappend leaks "[$net getName]->[$other getName]"
          }
        }
      }
    }
  }
  return $leaks
}

# Follow a net back through buffers to the net of the gate that drives it
proc source_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
}

# Find a port's net from the module's pins on it, by a vote of their sources
# A pin that repair swapped reads another net; a source inside the module never counts.
proc port_net_by_pins {prefix port} {
  if {![dict exists $::port_pins $port]} { fail "port $port has no pin inside the module" }
  set votes [dict create]
  foreach entry [dict get $::port_pins $port] {
    lassign $entry cell pin
    set inst [$::block findInst $prefix$cell]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set source [source_net [$iterm getNet]]
    set inside 0
    foreach other [$source getITerms] {
      if {[$other isOutputSignal] && [string first $prefix [[$other getInst] getName]] == 0} { set inside 1 }
    }
    if {!$inside} { dict incr votes [$source getName] }
  }
  set best ""
  set total 0
  dict for {name count} $votes {
    incr total $count
    if {$best eq "" || $count > [dict get $votes $best]} { set best $name }
  }
  if {$best eq "" || 2 * [dict get $votes $best] <= $total} { fail "port $port: no net holds a majority of its pins" }
  puts "revb_edits: $prefix port $port found by its pins on $best ([dict get $votes $best] of $total)"
  return [$::block findNet $best]
}

set out [open $build_dir/revb_edits.txt w]
set moved 0
set cells 0
foreach slot $slots {
  set slot_ports [dict get $ports $slot]
  set prefix "[string map {[ \\[ ] \\]} [dict get $slot_ports instance]]/"
  set slot_name "gen_slot\\\\?\\\[$slot\\\\?\\\]\\.u_slot"

  # The boundary's cells and port nets in the database
  set boundary {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} { lappend boundary $inst }
  }
  report_figure $report slot${slot}_boundary_cells [llength $boundary]
  if {![llength $boundary]} { fail "slot $slot has no cell under $prefix" }
  set port_nets [dict create]
  set by_pins 0
  dict for {port name} $slot_ports {
    if {$port eq "instance"} continue
    if {[regexp {^[0-9]+'} $name]} { fail "slot $slot port $port is tied to $name" }
    set net [find_net $name]
    if {$net eq "NULL"} {
      set net [port_net_by_pins $prefix $port]
      incr by_pins
    }
    dict set port_nets $port [$net getName]
  }
  report_figure $report slot${slot}_ports_found_by_pins $by_pins
  set output_nets [dict create]
  dict for {port net} $port_nets {
    if {[regexp {^(step_count|stepped|sync_before|sync)(\[|$)} $port]} { dict set output_nets $net $port }
  }
  set leaks [boundary_leaks $slot $prefix $output_nets]
  report_figure $report slot${slot}_boundary_leaks [llength $leaks]
  if {[llength $leaks]} { fail "slot $slot: cells outside the boundary read nets inside it: [join $leaks { }]" }

  # The slot's command registers, configuration gate enable and a configuration register beside the new flops
  set command [dict create]
  foreach {field register} {command_addr hold_addr command_data hold_data} {
    for {set bit 0} {$bit < 8} {incr bit} {
      set flops [find_inst_like "^${slot_name}\\.u_ring_segment\\.${register}\\\\?\\\[$bit\\\\?\\\]\\\$" 1]
      if {[llength $flops] != 1} { fail "slot $slot: [llength $flops] registers for $register\[$bit\]" }
      dict set command "$field\[$bit\]" [inst_net [lindex $flops 0] Q]
    }
  }
  set gates [find_inst_like "^${slot_name}\\.u_config_gate\\.u_cell\$"]
  if {[llength $gates] != 1} { fail "slot $slot: [llength $gates] configuration gates" }
  dict set command config_write [inst_net [lindex $gates 0] GATE]
  set siblings [find_inst_like "^${slot_name}\\.bit_len\\\\?\\\[0\\\\?\\\]\\\$" 1]
  if {[llength $siblings] != 1} { fail "slot $slot: [llength $siblings] registers for bit_len\[0\]" }
  set sibling [lindex $siblings 0]
  set reset [inst_net $sibling RESET_B]

  # Move the loads of each output port to the patch, and those of the step count to the jump-width flops
  foreach port $patch_outputs {
    puts $out "move [dict get $port_nets $port] revb_s${slot}_$port"
    incr moved
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    puts $out "move [dict get $port_nets step_count\[$bit\]] gen_slot\[$slot\].u_slot.sjw\[$bit\]"
    incr moved
  }

  # Add the patch's gates
  foreach cell $patch_cells {
    lassign $cell name master pins
    set inst_name "revb_s${slot}_$name"
    puts $out "cell $inst_name $master"
    incr cells
    foreach {pin net} $pins {
      if {[regexp {^(\w+)(?:\[([0-9]+)\])?$} $net -> base bit] && $base in $patch_inputs} {
        set target [dict get $port_nets $net]
      } elseif {$base in $patch_outputs} {
        set target revb_s${slot}_$base
      } elseif {$base eq "sjw"} {
        set target "gen_slot\[$slot\].u_slot.sjw\[$bit\]"
      } elseif {$base eq "sjw_next"} {
        set target revb_s${slot}_sjw_next_$bit
      } elseif {[dict exists $command $net]} {
        set target [dict get $command $net]
      } elseif {[regexp {^_[0-9]+_$} $net]} {
        set target revb_s${slot}_net$net
      } else {
        fail "patch net $net of $name has no place"
      }
      puts $out "pin $inst_name $pin $target"
    }
  }

  # Add the jump-width flops on the configuration register's reset
  for {set bit 0} {$bit < 8} {incr bit} {
    puts $out "flop gen_slot\[$slot\].u_slot.sjw\[$bit\]\$_DFFE_PN0P_ gen_slot\[$slot\].u_slot.sjw\[$bit\]\
      revb_s${slot}_sjw_next_$bit $reset [$sibling getName]"
  }
  report_figure $report slot${slot}_patch_cells [expr {[llength $patch_cells] + 8}]
}
close $out
report_figure $report revb_moves $moved
report_figure $report revb_patch_gates $cells
report_figure $report revb_patch_flops [expr {8 * [llength $slots]}]
report_figure $report revb_edits_verdict PASS
