# Revision B timing round

# Hold revision A's clock tree
# The round's clock trims still report the skew and each SRAM lead, but with their windows out of reach they add
# no buffer, since revision B's clock nets are frozen and held dont-touch.
source flow/scripts/held_nets.tcl
rename source source_file
proc source {file} {
  uplevel 1 [list source_file $file]
  if {[file tail $file] eq "open.tcl"} {
    rename open_stage open_stage_unheld
    proc open_stage {args} {
      uplevel 1 [list open_stage_unheld {*}$args]
      puts "revb_round: [hold_gate_inputs] nets into held clock cells held"
    }
  }
  if {[file tail $file] eq "clock_trim.tcl"} {
    rename trim_clocks trim_clocks_reported
    proc trim_clocks {report prefix deadband lead} {
      trim_clocks_reported $report $prefix 1e9 $lead
    }
    rename plan_register_trim plan_register_trim_reported
    proc plan_register_trim {report prefix window late_guard} {
      plan_register_trim_reported $report $prefix 1e9 $late_guard
    }
  }
}

# Hold stage 6 to setup alone
# Revision A's round gives stage 6 a margin of 0.6 ns, which revision A keeps for the jump-width clamp. Revision B
# has the clamp in, and a repair that chases the margin adds cells on paths that already meet setup.
set revb_stage6_required_ns 0.0
trace add variable ::stage6_required_ns write {apply {{args} {
  set ::stage6_required_ns $::revb_stage6_required_ns
}}}
trace add variable ::stage6_headroom_ns write {apply {{args} {
  set ::stage6_headroom_ns 0.0
}}}

# Keep revision A's cells: the earlier stages' delay lines stay
trace add variable ::eco_old_delay_lines write {apply {{args} {
  set ::eco_old_delay_lines 0
}}}

# Repair setup only on the paths that the change touched
# Revision A's rounds repair every path under 0.15 ns, which would add cells on revision A's own paths (its
# worst is +0.120 ns). Revision B's rounds repair under 0.15 ns: each round routes every net again, and the
# extraction that follows has read 0.003 ns better to 0.092 ns worse than the repair's own figure at 137.5 MHz,
# and on the 150 MHz grade's first routed trial an extra round whose repair met 0.10 ns read -0.056 ns.
# Revision A's rounds keep 0.15 ns with the chip's fill in account, so this margin still leaves its own paths
# alone where their routes held.
set revb_setup_margin_ns 0.15
trace add variable ::eco_setup_margin write {apply {{args} {
  set ::eco_setup_margin $::revb_setup_margin_ns
}}}

# Run revision A's ECO round on revision B's routed database
# The round is started in a folder whose build/flow is revision B's build folder, so that it reads and writes
# there with revision A's script unchanged.
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
source flow/scripts/eco_round.tcl
