# SRAM input flops without asynchronous reset
# Run as: CHECK_DB=build/flow/cts.odb openroad -no_init -exit scripts/sram_inputs.tcl

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {$database eq "" || ![file exists $database]} {
  puts "sram_inputs: FAIL, no database '$database'"
  exit 1
}

# Read the views and the database
foreach lib [dict get $corner_libs slow] { read_liberty $lib }
read_db $database
set block [ord::get_db_block]
puts "sram_inputs: read $database"

# Apply a bad-input case to the loaded copy
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
  puts "sram_inputs: applied $::env(CHECK_CASE)"
}

# Find the sequential cells
set registers [dict create]
foreach cell [all_registers] {
  dict set registers [sta::sta_to_db_inst $cell] 1
}
puts "sram_inputs: [dict size $registers] registers"

# Find the driver of a net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Name the constant on a net, through buffers and inverters, or return nothing
proc constant {net} {
  set invert 0
  for {set hop 0} {$hop < 8} {incr hop} {
    if {$net eq "NULL"} { return "" }
    set source [driver $net]
    if {$source eq ""} { return "" }
    set master [[[$source getInst] getMaster] getName]
    switch -glob $master {
      sg13g2_tiehi { return [expr {1 ^ $invert}] }
      sg13g2_tielo { return [expr {0 ^ $invert}] }
      sg13g2_buf_* { set net [[[$source getInst] findITerm A] getNet] }
      sg13g2_inv_* {
        set net [[[$source getInst] findITerm A] getNet]
        set invert [expr {!$invert}]
      }
      default { return "" }
    }
  }
  return ""
}

# Trace a pin back through combinational logic to registers, ports and ties
# Returns a dict of register instances, with the counts of ports and ties that the cone reaches.
proc input_cone {iterm} {
  set found [dict create registers {} ports 0 ties 0 open 0]
  set seen [dict create]
  set frontier [list [$iterm getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        dict incr found open
        continue
      }
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      if {[llength [$net getBTerms]]} {
        foreach term [$net getBTerms] {
          if {[$term getIoType] eq "INPUT"} { dict incr found ports }
        }
      }
      set source [driver $net]
      if {$source eq ""} {
        if {![llength [$net getBTerms]]} { dict incr found open }
        continue
      }
      set inst [$source getInst]
      if {[dict exists $::registers $inst]} {
        dict lappend found registers $inst
      } elseif {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        dict incr found ties
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Check each macro's data, address and control inputs
# Clocks are left out, and the BIST and delay pins only have to be tied. A reset next to a clock edge
# can only corrupt the array through a port that writes, so a port whose WEN is tied low (the record
# buffer's read port B) is traced but its flops may keep their resets.
set macros 0
set failures 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  set bad 0
  set pins 0
  set tied_pins 0
  set flops [dict create]
  set live [dict create]
  set ports 0
  set open 0
  set writes [dict create]
  foreach port {A B} {
    set enable [$inst findITerm ${port}_WEN]
    if {$enable ne "NULL"} {
      dict set writes $port [expr {[constant [$enable getNet]] ne "0"}]
    }
  }
  set read_only_pins 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin in {A_CLK B_CLK}} continue
    if {[regexp {^[AB]_(BIST_|DLY)} $pin]} {
      set wanted [expr {[string match *_DLY $pin] ? 1 : 0}]
      if {[constant [$iterm getNet]] ne $wanted} {
        puts "sram_inputs:   $name/$pin is not tied to $wanted"
        set bad 1
      }
      continue
    }
    incr pins
    if {[constant [$iterm getNet]] ne ""} {
      incr tied_pins
      continue
    }
    set cone [input_cone $iterm]
    incr ports [dict get $cone ports]
    incr open [dict get $cone open]
    set writable [dict get $writes [string index $pin 0]]
    if {!$writable} { incr read_only_pins }
    foreach flop [dict get $cone registers] {
      dict set flops $flop 1
      if {!$writable} continue
      foreach reset {RESET_B SET_B} {
        set reset_pin [$flop findITerm $reset]
        if {$reset_pin ne "NULL" && [constant [$reset_pin getNet]] ne "1"} {
          dict lappend live $flop $pin
        }
      }
    }
  }

  # Report the macro and each flop with a live reset
  puts "sram_inputs: $name: $pins input pins ($tied_pins tied, $read_only_pins on a read-only port),\
    [dict size $flops] driving flops, [dict size $live] with a live reset on a writing port, $ports from ports, $open open"
  set lines {}
  dict for {flop driven} $live {
    set driven [lsort -dictionary -unique $driven]
    set more [expr {[llength $driven] > 1 ? " and [expr {[llength $driven] - 1}] more pins" : ""}]
    lappend lines "[$flop getName] has a live reset and drives [lindex $driven 0]$more"
  }
  foreach line [lsort $lines] { puts "sram_inputs:   $line" }
  if {[dict size $live] || $ports || $open || ![dict size $flops]} { set bad 1 }
  incr failures $bad
}

if {$macros == 0} {
  puts "sram_inputs: FAIL, no SRAM macro in $database"
  exit 1
}
if {$failures} {
  puts "sram_inputs: FAIL, $failures of $macros macros"
  exit 1
}
puts "sram_inputs: PASS, $macros macros"
