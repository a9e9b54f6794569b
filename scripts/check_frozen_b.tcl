# Revision B against revision A's frozen layout
# Run as: CHECK_START=build/flow/final.odb CHECK_DB=build/flow_b/final.odb [CHECK_CASE=file] \
#   openroad -no_init -exit scripts/check_frozen_b.tcl

# The specification's limit on the late change
set cell_limit 400

proc fail_input {message} {
  puts "check_frozen_b: FAIL, $message"
  exit 1
}

# Read both databases
set paths {}
foreach variable {CHECK_START CHECK_DB} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    fail_input "no database in $variable"
  }
  lappend paths $::env($variable)
}
set databases {}
foreach path $paths {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  lappend databases $database
}
lassign [lmap database $databases {[$database getChip] getBlock}] start_block block
puts "check_frozen_b: revision A [lindex $paths 0], revision B [lindex $paths 1]"

# Apply a bad-input case to the loaded copy of revision B
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
  puts "check_frozen_b: applied $::env(CHECK_CASE)"
}

set failed 0
proc verdict {name ok detail} {
  puts "check_frozen_b: $name [expr {$ok ? "pass" : "FAIL"}], $detail"
  if {!$ok} { incr ::failed }
}

# Compare the macros' places
proc macros {block} {
  set list {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend list [list [$inst getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return [lsort $list]
}
set before [macros $start_block]
set after [macros $block]
set moved_macros [llength [lmap entry $after {expr {$entry in $before ? [continue] : $entry}}]]
verdict macros [expr {$before eq $after && [llength $before] > 0}] \
  "[llength $after] macros, $moved_macros not where revision A has them"

# Compare the power grid's wires and vias
proc grid {block} {
  set list {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
        lappend list "[$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort $list]
}
set before [grid $start_block]
set after [grid $block]
verdict grid [expr {$before eq $after && [llength $before] > 0}] \
  "[llength $after] shapes on the supply nets against [llength $before] in revision A"

# Count the cells added, resized and moved, by the sign-off command's rules
# - added: a name that revision A lacks, fill, decap and antenna diodes aside (the command does not count the
#   diodes that antenna repair places; they are counted here on a line of their own)
# - resized: a name of revision A on another master
# - moved: a name of revision A at another place or orientation, resized or not, so that a cell that was resized
#   and then moved by legalization counts under both, as the command counts it
# The limit of 400 is judged on the cells that the change touched, each once: added, diodes, resized, and moved
# without a resize.
proc cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} continue
    dict set cells [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set before [cells $start_block]
set after [cells $block]
set added 0
set diodes 0
set resized 0
set moved 0
set moved_only 0
dict for {name entry} $after {
  if {![dict exists $before $name]} {
    if {[string match sg13g2_antenna* [lindex $entry 0]]} {
      incr diodes
    } else {
      incr added
    }
    continue
  }
  lassign [dict get $before $name] master location orient
  set other_place [expr {$location ne [lindex $entry 1] || $orient ne [lindex $entry 2]}]
  if {$master ne [lindex $entry 0]} {
    incr resized
  }
  if {$other_place} {
    incr moved
    if {$master eq [lindex $entry 0]} { incr moved_only }
  }
}
set removed [llength [lmap name [dict keys $before] {expr {[dict exists $after $name] ? [continue] : $name}}]]
set total [expr {$added + $diodes + $resized + $moved_only}]
verdict cells [expr {$total <= $cell_limit}] \
  "$added added, $resized resized, $moved moved, $removed removed (the command's counts); $diodes antenna diodes added; $total cells touched against $cell_limit"

if {$failed} {
  puts "check_frozen_b: FAIL, $failed checks"
  exit 1
}
puts "check_frozen_b: PASS"
