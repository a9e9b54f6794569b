# Delay lines that earlier stages left, taken out by revision A's timing ECO rounds
# Sourced after flow/scripts/delay_lines.tcl, whose line search it uses.

# Remove the lines that earlier stages' repairs left, whatever their age, and return how many buffers went
# A repair stage removes only the lines that it strung alone, so a line that grew by one or two buffers in each
# stage stayed: on the 150 MHz grade's first round with the fill in account, slot 1's worst stage-6 path ran
# through a line of five buffers (two from the ECO round, three from before it) and one of three, 0.8 ns of
# delay within 10 um. Only the repairs' own buffers (named rebuffer or place) are taken, never the clock tree's;
# lines of two within 15 um and of three or more within 60 um go. Hold repair then adds what hold needs.
proc remove_old_delay_lines {} {
  set block [ord::get_db_block]
  set others [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(rebuffer|place)[0-9]+$} $name]} {
      dict set others $name 1
    }
  }
  set lines [lsort -unique [concat [delay_lines $block $others 2 15.0] [delay_lines $block $others 3 60.0]]]
  if {[llength $lines]} {
    remove_buffers {*}$lines
  }
  puts "removed [llength $lines] buffers in earlier stages' delay lines"
  return [llength $lines]
}
