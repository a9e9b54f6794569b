# Timing ECO, last round: repair what the second round's routes left, on their extraction
set eco_in eco
set eco_out final
# Only the first round takes out the earlier stages' delay lines: in the second round of the grade's first build
# with it, the resizer stopped on the removal's edits with inconsistent parasitics (EST-0104), which the first
# round had not met; the lines that this round's own repair strings still go.
trace add variable ::eco_old_delay_lines write {apply {{args} {
  set ::eco_old_delay_lines 0
}}}
source flow/scripts/eco_round.tcl
