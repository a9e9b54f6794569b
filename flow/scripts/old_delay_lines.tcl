# Delay lines that earlier stages left, taken out by revision A's timing ECO rounds
# Sourced after flow/scripts/delay_lines.tcl, whose line search it uses.

# Remove the lines that earlier stages' repairs left, whatever their age, and return how many buffers went
# A repair stage removes only the lines that it strung alone, so a line that grew by one or two buffers in each
# stage stayed: on the 150 MHz grade's first round with the fill in account, slot 1's worst stage-6 path ran
# through a line of five buffers (two from the ECO round, three from before it) and one of three, 0.8 ns of
# delay within 10 um. Only the repairs' own buffers (named rebuffer or place) are taken, never the clock tree's;
# lines of two within 15 um and of three or more within 60 um go, where the line's driver and loads lie within
# 40 um of each other, since a line before a longer wire may drive it. Hold repair then adds what hold needs.
# The buffers of a routed design cannot go by remove_buffers during an incremental global route, which merges
# two routed nets and stops the router (GRT-0703). Each line's loads are therefore moved onto the net that
# drives the line, and then the line's buffers and their nets are deleted, so that the router sees only pins
# leave and join nets, as in a repair.
proc remove_old_delay_lines {} {
  set block [ord::get_db_block]
  set others [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(rebuffer|place)[0-9]+$} $name]} {
      dict set others $name 1
    }
  }
  set members [dict create]
  foreach name [concat [delay_lines $block $others 2 15.0] [delay_lines $block $others 3 60.0]] {
    dict set members $name 1
  }
  set removed 0
  dict for {name unused} $members {
    # Start at each line's head: the buffer whose driver is no member
    set head [$block findInst $name]
    if {$head eq "NULL"} continue
    set in_net [[$head findITerm A] getNet]
    set driver_member 0
    foreach iterm [$in_net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $members [[$iterm getInst] getName]]} { set driver_member 1 }
    }
    if {$driver_member} continue
    set line [list $head]
    while 1 {
      set out_net [[[lindex $line end] findITerm X] getNet]
      set following {}
      foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $members [[$iterm getInst] getName]]} {
          lappend following [$iterm getInst]
        }
      }
      if {[llength $following] != 1} break
      lappend line [lindex $following 0]
    }
    # Keep a line whose driver, buffers and loads span more than 40 um: its buffers may drive a wire
    set out_net [[[lindex $line end] findITerm X] getNet]
    set ends $line
    foreach iterm [concat [$in_net getITerms] [$out_net getITerms]] {
      if {[$iterm getInst] ni $line} { lappend ends [$iterm getInst] }
    }
    if {[llength [$in_net getBTerms]] || [llength [$out_net getBTerms]]} continue
    set xs {}
    set ys {}
    foreach inst $ends {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
    if {$extent > 40.0} continue
    # Move the last buffer's loads onto the line's input net, then delete the buffers and their output nets
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    foreach inst $line {
      set net [[$inst findITerm X] getNet]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { $iterm disconnect }
      }
      odb::dbInst_destroy $inst
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  puts "removed $removed buffers in earlier stages' delay lines"
  return $removed
}
