# Delay lines left by setup repair
# Rebuffering can string buffers of one load each on a side path, all within a few microns, which add delay and
# nothing else: 32 buffers and 4 ns on a path of the record drain after the clock tree, 16 buffers and 1.3 ns on a
# stage-6 path of slot 1 in the timing ECO. Each repair stage removes the lines of three or more buffers that its
# own setup repair added, before hold repair, which adds whatever hold needs.

# Every cell's name, taken before a repair
proc cell_names {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  return $cells
}

# The buffers added since the given names that form lines of at least the given length, each driving only the
# next, within a span of the given microns
proc delay_lines {block cells length span} {
  set dbu [$block getDbUnitsPerMicron]
  set next [dict create]
  set previous [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set out [$inst findITerm X]
    set loads {}
    foreach iterm [[$out getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength [[$out getNet] getBTerms]] || [llength $loads] != 1} continue
    set load [lindex $loads 0]
    if {[dict exists $cells [$load getName]] || ![string match sg13g2_buf_* [[$load getMaster] getName]]} continue
    dict set next $name [$load getName]
    dict set previous [$load getName] $name
  }
  set found {}
  dict for {name following} $next {
    if {[dict exists $previous $name]} continue
    set line [list $name]
    while {[dict exists $next [lindex $line end]]} {
      lappend line [dict get $next [lindex $line end]]
    }
    set last [$block findInst [lindex $line end]]
    set loads 0
    foreach iterm [[[$last findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads != 1} { set line [lrange $line 0 end-1] }
    set xs {}
    set ys {}
    foreach member $line {
      lassign [[$block findInst $member] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {[llength $line] >= $length && $extent <= $span} {
      lappend found {*}$line
    }
  }
  return $found
}

# Remove the lines of buffers added since the given names, and return how many buffers went
proc remove_delay_lines {cells} {
  set lines [delay_lines [ord::get_db_block] $cells 3 60.0]
  if {[llength $lines]} {
    remove_buffers {*}$lines
  }
  puts "removed [llength $lines] buffers in delay lines"
  return [llength $lines]
}
