# Worst-path excerpts
# Run as: PATHS_DB=build/flow/final.odb PATHS_OUT=folder openroad -no_init -exit scripts/worst_paths.tcl
# PATHS_SPEF names each corner's parasitics with CORNER in place of the corner (default: beside the database).

source flow/settings.tcl
set database [expr {[info exists ::env(PATHS_DB)] ? $::env(PATHS_DB) : "$build_dir/final.odb"}]
set spef_pattern [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : "[file rootname $database]_CORNER.spef"}]
set out_dir [expr {[info exists ::env(PATHS_OUT)] ? $::env(PATHS_OUT) : "$build_dir/pictures"}]
set sdc_files {constraints/sbd_func.sdc constraints/sbd_func_mode.sdc}
set path_count 5
set stage6_required_ns 0.6
if {![file exists $database]} {
  puts "worst_paths: FAIL, no database '$database'"
  exit 1
}
file mkdir $out_dir

# Read both corners, the database and the functional mode as sign-off reads it
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
  foreach lib $libs { read_liberty -corner $corner $lib }
}
read_db $database
set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }
source $platform_dir/setRC.tcl
puts "worst_paths: read $database"

# Read each corner's extraction
# The slow file carries sign-off's 1.12 on the kit's capacitance and the fast one 0.88, each extracted in a
# session of its own by the flow.
set spefs [dict create]
foreach corner {slow fast} {
  set spef [string map [list CORNER $corner] $spef_pattern]
  if {![file exists $spef]} {
    puts "worst_paths: FAIL, no parasitics '$spef'"
    exit 1
  }
  read_spef -corner $corner $spef
  dict set spefs $corner $spef
  puts "worst_paths: read $spef for the $corner corner"
}

# Refuse parasitics that leave a loaded net out
# Outputs that drive nothing (the tree builder's dummy loads, unread SRAM outputs) have no wire in the SPEF
# and are passed.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found 0 partially} $annotation]} {
  puts "worst_paths: FAIL, parasitics partly missing: [lindex [split [string trim $annotation] "\n"] end]"
  exit 1
}
set open_drivers 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set port [[ord::get_db_block] findBTerm $name]
  set net [expr {$port ne "NULL" ? [$port getNet] : [[sta::sta_to_db_pin [get_pins $name]] getNet]}]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "worst_paths: FAIL, loaded net of $name has no parasitics"
    exit 1
  }
  incr open_drivers
}
puts "worst_paths: parasitics on every loaded net, $open_drivers drivers without loads"

# Split a report into its paths
proc split_paths {report} {
  set paths {}
  set current {}
  foreach line [split $report "\n"] {
    if {[string match "Startpoint:*" $line]} {
      if {[llength $current]} { lappend paths $current }
      set current {}
    }
    if {[llength $current] || [string match "Startpoint:*" $line]} { lappend current $line }
  }
  if {[llength $current]} { lappend paths $current }
  return $paths
}

# Figures of one path: start, end, group and slack
proc path_figures {lines} {
  set figures [dict create start "" end "" group "" slack ""]
  foreach line $lines {
    if {[regexp {^Startpoint: (\S+)} $line -> value]} { dict set figures start $value }
    if {[regexp {^Endpoint: (\S+)} $line -> value]} { dict set figures end $value }
    if {[regexp {^Path Group: (\S+)} $line -> value]} { dict set figures group $value }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} { dict set figures slack $value }
  }
  return $figures
}

# Shorten a path to its header, its first and last stages, the capture clock and the slack
# The middle of the data path becomes one line.
proc trim_path {lines} {
  set header {}
  set arrival {}
  set tail {}
  set part header
  foreach line $lines {
    if {$part eq "header"} {
      if {[regexp {^-{10,}} $line]} {
        set part arrival
        continue
      }
      if {[string trim $line] ne ""} { lappend header $line }
    } elseif {$part eq "arrival"} {
      lappend arrival $line
      if {[string match "*data arrival time*" $line]} { set part required }
    } elseif {$part eq "required"} {
      if {[regexp {clock network delay|clock uncertainty|clock reconvergence pessimism|library (setup|hold) time|data required time} $line]} { lappend tail $line }
      if {[string match "*data required time*" $line]} { set part summary }
    } elseif {[regexp {slack \(} $line]} {
      lappend tail $line
    }
  }
  set keep_head 5
  set keep_end 4
  set trimmed $header
  lappend trimmed [string repeat - 64]
  if {[llength $arrival] > $keep_head + $keep_end + 1} {
    lappend trimmed {*}[lrange $arrival 0 [expr {$keep_head - 1}]]
    set left_out [expr {[llength $arrival] - $keep_head - $keep_end}]
    lappend trimmed "                  ... $left_out lines left out"
    lappend trimmed {*}[lrange $arrival end-[expr {$keep_end - 1}] end]
  } else {
    lappend trimmed {*}$arrival
  }
  lappend trimmed {*}$tail
  return $trimmed
}

# The unit that holds a pin: the hierarchy above the cell
proc unit_of {pin} {
  set cell [regsub {/[^/]*$} $pin ""]
  if {[regexp {^(.*)\.[^.]+$} $cell -> unit]} { return $unit }
  return "top level ($cell)"
}

# Count values as "name (count)" in order of first appearance
proc tally {values} {
  set counts [dict create]
  foreach value $values { dict incr counts $value }
  if {[dict size $counts] == 1} { return "``[lindex $values 0]``" }
  set parts {}
  dict for {value count} $counts { lappend parts "``$value`` ($count)" }
  return [join $parts ", "]
}

# Spell a small count
proc number_word {count} {
  set words {zero one two three four five six seven eight nine ten}
  return [expr {$count < [llength $words] ? [lindex $words $count] : $count}]
}

# Write a group's paragraph, table and trimmed paths
# A path whose startpoint an earlier path of the group already showed is listed in the table only.
proc write_group {file paths lead command} {
  set figures [lmap lines $paths {path_figures $lines}]
  set slacks [lsort -real [lmap figure $figures {dict get $figure slack}]]
  set starts [lsort -unique [lmap figure $figures {dict get $figure start}]]
  puts $file "$lead keep between [lindex $slacks 0] and [lindex $slacks end] ns. They start in\
    [tally [lmap figure $figures {unit_of [dict get $figure start]}]] and end in\
    [tally [lmap figure $figures {unit_of [dict get $figure end]}]], in the path group\
    [tally [lmap figure $figures {dict get $figure group}]]. The lines come from ``$command``.\
    [expr {[llength $starts] == 1 ? "All share one startpoint, so one path is shown." :\
      "A path is shown for each of the [number_word [llength $starts]] startpoints."}]\n"
  puts $file ".. list-table::\n   :header-rows: 1\n"
  puts $file "   * - Slack (ns)\n     - Startpoint\n     - Endpoint"
  foreach figure $figures {
    puts $file "   * - [dict get $figure slack]\n     - ``[dict get $figure start]``\n     - ``[dict get $figure end]``"
  }
  puts $file ""
  set shown {}
  foreach lines $paths figure $figures {
    if {[dict get $figure start] in $shown} continue
    lappend shown [dict get $figure start]
    puts $file "::\n"
    foreach line [trim_path $lines] { puts $file "    $line" }
    puts $file ""
  }
}

# Report the worst paths of each group, keeping the tool's whole reports beside the excerpts
set full [open $out_dir/worst_paths_full.txt w]
set setup_command "report_checks -path_delay max -corner slow -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack -digits 3"
set hold_command "report_checks -path_delay min -corner fast -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack -digits 3"
set groups [dict create]
foreach {name command} [list setup $setup_command hold $hold_command] {
  with_output_to_variable report $command
  puts $full "$command\n\n$report"
  set paths [lrange [split_paths $report] 0 [expr {$path_count - 1}]]
  if {[llength $paths] < $path_count} {
    puts "worst_paths: FAIL, $name gave [llength $paths] paths"
    exit 1
  }
  dict set groups $name $paths
  puts "worst_paths: $name, [llength $paths] paths from [dict get [path_figures [lindex $paths 0]] slack] ns"
}

# Collect each slot's stage-6 endpoints as scripts/stage6_slack.tcl does
set stage6 [dict create]
foreach cell [all_registers] {
  set name [get_full_name $cell]
  if {[regexp {slot[^0-9.]*([0-9]+)[^.]*\.} $name -> slot] && [regexp {u_bit_timing|u_frame_decoder} $name]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "D"} { dict lappend stage6 $slot $pin }
    }
  }
}
if {[dict size $stage6] == 0} {
  puts "worst_paths: FAIL, no stage-6 registers found"
  exit 1
}

# Report the worst path into each slot's stage 6
set stage6_command "report_checks -path_delay max -corner slow -to STAGE6_PINS -group_path_count 1 -sort_by_slack -digits 3"
set stage6_paths [dict create]
foreach slot [lsort -integer [dict keys $stage6]] {
  with_output_to_variable report [list report_checks -path_delay max -corner slow -to [dict get $stage6 $slot] \
    -group_path_count 1 -sort_by_slack -digits 3]
  puts $full "[string map [list STAGE6_PINS "(stage-6 D pins of slot $slot)"] $stage6_command]\n\n$report"
  set paths [split_paths $report]
  if {![llength $paths]} {
    puts "worst_paths: FAIL, slot $slot has no timed stage-6 path"
    exit 1
  }
  dict set stage6_paths $slot [lindex $paths 0]
  puts "worst_paths: stage 6 of slot $slot, [dict get [path_figures [lindex $paths 0]] slack] ns"
}
close $full

# Name the inputs exactly, since the database is rebuilt
set digest [lindex [exec sha256sum $database] 0]
set spef_names [join [lmap corner {slow fast} {format "``%s`` (%s)" [dict get $spefs $corner] $corner}] " and "]

# Write the record
set rst $out_dir/worst_paths.rst
set file [open $rst w]
puts $file ".. Generated by make path-excerpts (scripts/worst_paths.tcl); edit the script, not this file.\n"
puts $file "Worst paths of the final design\n===============================\n"
puts $file "These excerpts time the routed database ``$database`` (SHA-256 [string range $digest 0 15]) in one\
  openroad session with both corners' libraries, the functional mode as sign-off reads it\
  ([join [lmap sdc $sdc_files {format ``%s`` $sdc}] " and "]) and the flow's extraction of each corner,\
  $spef_names, read with ``read_spef -corner``. The tool's whole reports are written to\
  ``worst_paths_full.txt`` in the output folder of ``make path-excerpts``. Each path below keeps its header,\
  the first and last lines of its arrival, the capture clock's delay, the library's check time and the\
  slack.\n"

puts $file "Setup at the slow corner\n------------------------\n"
write_group $file [dict get $groups setup] "At the slow corner the [number_word $path_count] worst setup paths (one for each endpoint)" $setup_command

puts $file "Hold at the fast corner\n-----------------------\n"
write_group $file [dict get $groups hold] "At the fast corner the [number_word $path_count] worst hold paths (one for each endpoint)" $hold_command

puts $file "Stage 6 of each slot\n--------------------\n"
set slot_slacks [lmap slot [dict keys $stage6_paths] {dict get [path_figures [dict get $stage6_paths $slot]] slack}]
set short [llength [lmap slack $slot_slacks {expr {$slack < $stage6_required_ns ? $slack : [continue]}}]]
set least [lindex [lsort -real $slot_slacks] 0]
set verdict [expr {$short ? "[number_word $short] of the [number_word [llength $slot_slacks]] slots fall short of it here" : \
  "every slot keeps it here, the least being $least ns in slot [lindex [dict keys $stage6_paths] [lsearch $slot_slacks $least]]"}]
puts $file "Stage 6 is the D pins of the bit timing and frame decoder registers of each slot, selected as\
  ``scripts/stage6_slack.tcl`` selects them. The specification keeps $stage6_required_ns ns of setup slack\
  there for revision B, and $verdict. The lines come from\
  ``[string map {STAGE6_PINS {$stage6_pins}} $stage6_command]``, with each slot's stage-6 D pins in turn.\n"
puts $file ".. list-table::\n   :header-rows: 1\n"
puts $file "   * - Slot\n     - Slack (ns)\n     - Startpoint\n     - Endpoint"
dict for {slot lines} $stage6_paths {
  set figures [path_figures $lines]
  puts $file "   * - $slot\n     - [dict get $figures slack]\n     - ``[dict get $figures start]``\n     - ``[dict get $figures end]``"
}
puts $file ""
dict for {slot lines} $stage6_paths {
  puts $file "Slot ${slot}::\n"
  foreach line [trim_path $lines] { puts $file "    $line" }
  puts $file ""
}
close $file
puts "worst_paths: wrote $rst"
