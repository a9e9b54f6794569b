# Stage-6 slack on the routed design
# Run as: CHECK_DB=build/flow/final.odb [CHECK_REVISION=b] [CHECK_CASE=file] openroad -no_init -exit scripts/stage6_slack.tcl

source flow/settings.tcl

# Revision A keeps 0.6 ns for the jump-width clamp, which revision B has in, so revision B must meet setup
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "a"}]
set required_ns [expr {$revision eq "b" ? 0.0 : 0.6}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {$database eq "" || ![file exists $database]} {
  puts "stage6_slack: FAIL, no database '$database'"
  exit 1
}

# Read the slow corner and the database
set_thread_count 4
define_corners slow
foreach lib [dict get $corner_libs slow] { read_liberty -corner slow $lib }
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
puts "stage6_slack: read $database"

# Extract the routed wires as sign-off does at the slow corner
# The kit's rules are nominal, and sign-off takes 1.12 times their capacitance at the slow corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
set spef [file join [pwd] build/checks/stage6_slack.spef]
file mkdir [file dirname $spef]
write_spef $spef
read_spef -corner slow $spef
puts "stage6_slack: extracted, capacitance scaled by 1.12"

# Apply a bad-input case to the loaded copy
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
  puts "stage6_slack: applied $::env(CHECK_CASE)"
}

# Collect each slot's stage-6 endpoints
set stage6 [dict create]
foreach cell [all_registers] {
  set name [get_full_name $cell]
  if {[regexp {slot[^0-9.]*([0-9]+)[^.]*\.} $name -> slot] && [regexp {u_bit_timing|u_frame_decoder} $name]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "D"} { dict lappend stage6 $slot $pin }
    }
  }
}

# Add the registers that synthesis left without a name, in the loop of the slot where their worst path starts
# On release 1.3's netlist these were four of each decoder's control registers (_61539_ to _61554_).
set unnamed 0
foreach cell [all_registers] {
  if {![regexp {^_[0-9]+_$} [get_full_name $cell]]} continue
  set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  if {$data eq ""} continue
  set paths [find_timing_paths -corner slow -path_delay max -to $data]
  if {![llength $paths]} continue
  set start [get_full_name [get_property [lindex $paths 0] startpoint]]
  if {[regexp {slot[^0-9.]*([0-9]+)[^.]*\.} $start -> slot] && [regexp {u_bit_timing|u_frame_decoder|\.sjw} $start]} {
    dict lappend stage6 $slot $data
    incr unnamed
  }
}
puts "stage6_slack: $unnamed unnamed registers counted in a slot's loop"
if {[dict size $stage6] == 0} {
  puts "stage6_slack: FAIL, no stage-6 registers found"
  exit 1
}

# Judge the worst path into each slot
set missed 0
foreach slot [lsort -integer [dict keys $stage6]] {
  set paths [find_timing_paths -corner slow -path_delay max -to [dict get $stage6 $slot] -group_path_count 1]
  if {![llength $paths]} {
    puts "stage6_slack: slot $slot has no timed path, FAIL"
    incr missed
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set verdict [expr {$slack >= $required_ns ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr missed }
  puts [format "stage6_slack: slot %d %.3f ns against %.1f ns, %s" $slot $slack $required_ns $verdict]
}
if {$missed} {
  puts "stage6_slack: FAIL, $missed slots short"
  exit 1
}
puts "stage6_slack: PASS"
