# Nets into revision B's held clock cells

# Hold the signal nets into held cells that are over the library's fanout limit of 8
# The resizer counts antenna diodes as loads, which the sign-off's fanout limit leaves aside, so a clock gate's
# scan enable net can be over the limit through its diodes alone. The resizer then tries to put the held gate's
# pin behind a new buffer, cannot (RSZ-3006), and the error stops the repair. Nets within the limit stay free,
# because a round may still buffer one after its driver.
set held_gate_nets [dict create]
proc hold_gate_inputs {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
      set loads 0
      foreach other [$net getITerms] { incr loads [$other isInputSignal] }
      if {$loads <= 8} continue
      set_dont_touch [get_nets [$net getName]]
      dict set ::held_gate_nets [$net getName] 1
    }
  }
  return [dict size $::held_gate_nets]
}

# Release them while antennas are repaired
# A diode cannot join a held net (ODB-0373), and the antenna repair neither sizes nor buffers.
rename repair_antennas repair_antennas_unheld
proc repair_antennas {args} {
  dict for {name _} $::held_gate_nets { unset_dont_touch [get_nets $name] }
  set status [catch {uplevel 1 [list repair_antennas_unheld {*}$args]} result]
  dict for {name _} $::held_gate_nets { set_dont_touch [get_nets $name] }
  return -code $status $result
}
