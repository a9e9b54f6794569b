# Flow checks through global placement

source flow/scripts/open.tcl
open_stage $build_dir/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Check that every endpoint is constrained and every register clocked
puts "checking timing set-up"
if {![check_setup -verbose]} {
  fail "check_setup found unconstrained endpoints, unclocked registers, loops or clock faults"
}

# Check that the macros are placed, fixed, on the grid and clear of each other and the notch
puts "checking macros"
set core [$block getCoreArea]
set die [$block getDieArea]
set notch_x [expr {[$die xMin] + round([$die dx] * (1.0 - $notch_width))}]
set notch_y [expr {[$die yMin] + round([$die dy] * (1.0 - $notch_height))}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "$name at ($x, $y) is off the manufacturing grid"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name leaves the core"
  }
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    fail "$name reaches into the notch"
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
      fail "$name stands on row [$row getName]"
      break
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "[llength $macros] macros"

# Check that every supply pin is on its net
puts "checking supplies"
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} { puts "  [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
  }
}
if {$unconnected} { fail "$unconnected supply pins are not on their nets" }
# The cells are not legal yet, so the grid is checked with the macros alone
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net: $message"
  }
}

if {$failures} {
  puts "flow checks: $failures failed"
  exit 1
}
puts "flow checks: all passed"
