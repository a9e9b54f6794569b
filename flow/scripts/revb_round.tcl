# Revision B timing round

# Hold revision A's clock tree
# The round's SRAM clock trim still reports each lead, but with its deadband out of reach it adds no buffer,
# since revision B's clock nets are frozen and held dont-touch.
rename source source_file
proc source {file} {
  uplevel 1 [list source_file $file]
  if {[file tail $file] eq "clock_trim.tcl"} {
    rename trim_clocks trim_clocks_reported
    proc trim_clocks {report prefix deadband lead} {
      trim_clocks_reported $report $prefix 1e9 $lead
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

# Let a repair that stops on one net go on without it
# In build m1's second round and both its extra rounds, the design repair stopped on one net (RSZ-3006, no buffer
# could go before its loads) and the setup repair on another (RSZ-0074, a global route that reaches 1 of its 4
# pins) as they began, so those rounds added no cell and only routed again. Each repair is now run again with the
# net that it stopped on held dont_touch, up to 10 times, and the nets are released after it.
foreach command {repair_design repair_timing} {
  rename $command revb_$command
  proc $command {args} [string map [list @COMMAND@ $command] {
    set held {}
    set message ""
    for {set attempt 0} {$attempt < 10} {incr attempt} {
      set output ""
      if {![catch {tee -variable output [list revb_@COMMAND@ {*}$args]} message]} {
        set message ""
        break
      }
      # The error's text is in the log, not in the error, which gives only its code
      if {![regexp {(RSZ-0074|RSZ-3006)} $message -> code] ||
          !([regexp {\[ERROR RSZ-0074\][^\n]* and net '([^']+)'} $output -> net] ||
            [regexp {\[ERROR RSZ-3006\][^\n]* for net (\S+)} $output -> net]) ||
          [get_nets -quiet $net] eq "" || $net in $held} {
        break
      }
      puts "revb: @COMMAND@ stopped on $net ($code), run again with the net held"
      set_dont_touch [get_nets $net]
      lappend held $net
    }
    foreach net $held {
      unset_dont_touch [get_nets $net]
    }
    if {$message ne ""} {
      error $message
    }
  }]
}

# Run revision A's ECO round on revision B's routed database
# The round is started in a folder whose build/flow is revision B's build folder, so that it reads and writes
# there with revision A's script unchanged.
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
source flow/scripts/eco_round.tcl
