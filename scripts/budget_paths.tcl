# Setup paths of a routed database at the slow corner, for the grade's budget (runs/budget_150.rst)
# Run as: BUDGET_DB=odb BUDGET_SPEF=slow.spef BUDGET_OUT=report.txt [BUDGET_SLACK_MAX=ns] \
#   openroad -no_init -exit scripts/budget_paths.tcl
# Reads the slow corner's libraries, the database, the functional mode as sign-off reads it (constraints/sbd_func.sdc
# and constraints/sbd_func_mode.sdc) and the given extraction (the sign-off command's slow-corner SPEF), and writes
# the worst path to every endpoint below BUDGET_SLACK_MAX (default 0.40 ns) with its clock paths expanded and the
# input pins shown, so that scripts/budget_paths.py can split it into cell, wire and clock delay.

source flow/settings.tcl

foreach var {BUDGET_DB BUDGET_SPEF BUDGET_OUT} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    puts "budget_paths: FAIL, $var not given"
    exit 1
  }
}
foreach file [list $::env(BUDGET_DB) $::env(BUDGET_SPEF)] {
  if {![file exists $file]} {
    puts "budget_paths: FAIL, no $file"
    exit 1
  }
}
set slack_max [expr {[info exists ::env(BUDGET_SLACK_MAX)] ? $::env(BUDGET_SLACK_MAX) : 0.40}]

set_thread_count 4
define_corners slow
foreach lib [dict get $corner_libs slow] { read_liberty -corner slow $lib }
read_db $::env(BUDGET_DB)
set ::clock_tree_built 1
read_sdc $sdc_file
read_sdc constraints/sbd_func_mode.sdc
read_spef -corner slow $::env(BUDGET_SPEF)
puts "budget_paths: read $::env(BUDGET_DB) and $::env(BUDGET_SPEF)"

set paths [find_timing_paths -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
puts "budget_paths: [llength $paths] endpoints below $slack_max ns"
set channel [open $::env(BUDGET_OUT) w]
puts $channel "budget_paths: database $::env(BUDGET_DB)"
puts $channel "budget_paths: spef $::env(BUDGET_SPEF)"
puts $channel "budget_paths: endpoints [llength $paths] below $slack_max ns"
close $channel
report_checks -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max \
  -sort_by_slack -format full_clock_expanded -fields {input_pin} -digits 3 >> $::env(BUDGET_OUT)
puts "budget_paths: wrote $::env(BUDGET_OUT)"
