# Timing model against flat timing
# Run as: COMPARE_VIEWS=dir COMPARE_CORNER=slow|typ|fast openroad -no_init -exit scripts/compare_views.tcl
# [COMPARE_MODEL=file] checks another model against the same flat figures, such as a bad case.
# The flat side runs here on the views' database and SPEF. The model side runs in OpenSTA on a netlist that
# holds the model alone, once with propagated clocks and once with ideal clocks at the mean register arrival.

# Tolerance
# 20 ps per arc. The model's load tables and the port wire that only the flat timing sees come to under 1 ps
# here, and 20 ps stays under a tenth of the 0.22 ns setup uncertainty that the top adds to these arcs.
set tolerance_ns 0.020
set load_pf 0.010

# Ports by clock
set outputs [dict create clk {trig_valid trig_pos* trig_slot* rec_data* rec_valid} ring_clk {ring_dout}]
set inputs [dict create clk {sample_data* rec_ready} ring_clk {ring_din ring_upd}]
set periods [dict create clk 6.666 ring_clk 20.0]

set step [expr {[info exists ::env(COMPARE_STEP)] ? $::env(COMPARE_STEP) : "flat"}]
set views $::env(COMPARE_VIEWS)
set corner $::env(COMPARE_CORNER)
set model [expr {[info exists ::env(COMPARE_MODEL)] && $::env(COMPARE_MODEL) ne "" ? $::env(COMPARE_MODEL) \
  : "$views/sbd_$corner.lib"}]
set figures_file $views/compare/flat_$corner.txt

proc fail {message} {
  puts "compare_views: FAIL, $message"
  exit 1
}

# Constrain every compared port against its clock at the pin
# Derates, uncertainty and port budgets stay out, as write_timing_model leaves them out.
proc constrain {} {
  foreach clock {clk ring_clk} {
    create_clock -name $clock -period [dict get $::periods $clock] [get_ports $clock]
  }
  set_load $::load_pf [all_outputs]
  dict for {clock patterns} $::outputs {
    set_output_delay 0.0 -clock $clock [get_ports $patterns]
  }
  dict for {clock patterns} $::inputs {
    set_input_delay 0.0 -clock $clock [get_ports $patterns]
  }
}

# Measure every arc in ns
# An output arc is the latest arrival at the port. A setup arc is the period less the slack and a hold arc
# the negative hold slack, which for a zero input delay are the margins that the model holds.
proc measure {} {
  set found [dict create]
  dict for {clock patterns} $::outputs {
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_to $port -path_delay max]
        if {![llength $ends]} { fail "no path from $clock to $name ($edge)" }
        dict set found [list output $name $edge] [expr {[[lindex $ends 0] data_arrival_time] * 1e9}]
      }
    }
  }
  dict for {clock patterns} $::inputs {
    set period [dict get $::periods $clock]
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        foreach {check side} {setup max hold min} {
          set ends [find_timing_paths -${edge}_from $port -path_delay $side]
          if {![llength $ends]} { fail "no $check path from $name ($edge)" }
          set slack [expr {[[lindex $ends 0] slack] * 1e9}]
          dict set found [list $check $name $edge] [expr {$check eq "setup" ? $period - $slack : -$slack}]
        }
      }
    }
  }
  return $found
}

if {$step eq "flat"} {
  # Read the corner's libraries, the views' database and the corner's SPEF
  source flow/settings.tcl
  dict set corner_libs typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${sram_sp}_typ_1p20V_25C.lib $sram_dir/lib/${sram_tp}_typ_1p20V_25C.lib]
  foreach file [list $views/sbd.odb $views/sbd_$corner.spef $model] {
    if {![file exists $file]} { fail "no $file" }
  }
  define_corners $corner
  foreach lib [dict get $corner_libs $corner] { read_liberty -corner $corner $lib }
  read_db $views/sbd.odb
  read_spef -corner $corner $views/sbd_$corner.spef
  puts "compare_views: read $views/sbd.odb and sbd_$corner.spef"

  # Time the flat design with propagated clocks
  constrain
  set_propagated_clock [all_clocks]
  set flat [measure]
  puts "compare_views: [dict size $flat] flat arcs at $corner"

  # Take each clock's mean register arrival, from which the port budgets count
  # The helper leaves out clock gates and macros, as the constraints do.
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  set means [dict create]
  foreach clock {clk ring_clk} {
    dict set means $clock [mean_clock_arrival $clock]
    puts [format "compare_views: %s mean register arrival %.3f ns" $clock [dict get $means $clock]]
  }

  # Hand the figures to the model side
  file mkdir $views/compare
  set out [open $figures_file w]
  puts $out [list means $means]
  puts $out [list flat $flat]
  close $out
  set code [catch {exec env COMPARE_STEP=model COMPARE_MODEL=$model sta -no_init -exit [info script] \
    >@ stdout 2>@ stderr}]
  exit $code
}

# Model side
if {![file exists $model]} { fail "no model $model" }
if {![file exists $figures_file]} { fail "no flat figures $figures_file" }
set in [open $figures_file]
set figures [read $in]
close $in
set means [dict get $figures means]
set flat [dict get $figures flat]

# Put the model alone in a netlist
read_liberty $model
set cell [lindex [get_lib_cells */sbd] 0]
if {$cell eq ""} { fail "$model holds no cell sbd" }
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set name [get_name $port]
  set range ""
  if {[$port is_bus]} { regexp {(\[[0-9]+:[0-9]+\])$} [$port bus_name] -> range }
  lappend declarations "  [sta::liberty_port_direction $port] $range $name"
  lappend connections "    .$name\($name\)"
}
$ports finish
set wrapper $views/compare/model_top.v
set out [open $wrapper w]
puts $out "module model_top ("
puts $out "[join [lmap line $declarations {lindex $line end}] {, }]);"
puts $out "[join $declarations ";\n"];"
puts $out "  sbd u_sbd (\n[join $connections ",\n"]\n  );"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design model_top
puts "compare_views: read $model"
constrain

# Time the model with propagated clocks
set_propagated_clock [all_clocks]
set propagated [measure]

# Time it again with ideal clocks at the mean register arrival
# An ideal clock's latency counts to the registers, inside the model too, so the model's clock tree path
# must be that mean for every arc to keep its value. The latency also delays the input budgets, so the
# inputs are moved back by it to launch at the clock edge, as on the flat side.
unset_propagated_clock [all_clocks]
dict for {clock mean} $means {
  set_clock_latency $mean [get_clocks $clock]
  set_input_delay [expr {-$mean}] -clock $clock [get_ports [dict get $inputs $clock]]
}
set ideal [measure]

# Compare each arc group
# A group's row shows its largest flat figure beside the model's, and the largest difference in the group.
set failures 0
set table [list [format "%-12s %-6s %-22s %9s %9s %9s %8s %8s  %s" group arc "largest at" flat_ns \
  propagated ideal prop_ps ideal_ps verdict]]
set groups [dict create]
dict for {key value} $flat {
  lassign $key arc port edge
  regsub {\[[0-9]+\]$} $port {} group
  if {![dict exists $propagated $key] || ![dict exists $ideal $key]} { fail "the model has no $arc arc for $port ($edge)" }
  set prop_off [expr {[dict get $propagated $key] - $value}]
  set ideal_off [expr {[dict get $ideal $key] - $value}]
  set entry [list $group $arc]
  if {![dict exists $groups $entry]} {
    dict set groups $entry [dict create largest $key prop_off $prop_off ideal_off $ideal_off]
  }
  if {$value > [dict get $flat [dict get $groups $entry largest]]} { dict set groups $entry largest $key }
  foreach {name off} [list prop_off $prop_off ideal_off $ideal_off] {
    if {abs($off) > abs([dict get $groups $entry $name])} { dict set groups $entry $name $off }
  }
}
foreach entry [lsort [dict keys $groups]] {
  lassign $entry group arc
  set largest [dict get $groups $entry largest]
  set prop_off [dict get $groups $entry prop_off]
  set ideal_off [dict get $groups $entry ideal_off]
  set verdict [expr {max(abs($prop_off), abs($ideal_off)) <= $tolerance_ns ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} { incr failures }
  lappend table [format "%-12s %-6s %-22s %9.3f %9.3f %9.3f %8.1f %8.1f  %s" $group $arc \
    "[lindex $largest 1] [lindex $largest 2]" [dict get $flat $largest] [dict get $propagated $largest] \
    [dict get $ideal $largest] [expr {$prop_off * 1000}] [expr {$ideal_off * 1000}] $verdict]
}
set report $views/compare/$corner.txt
if {$model ne "$views/sbd_$corner.lib"} {
  set report $views/compare/[file rootname [file tail $model]].txt
}
set out [open $report w]
puts $out "$model against flat timing at $corner, [dict size $flat] arcs, tolerance [expr {$tolerance_ns * 1000}] ps"
puts $out [join $table \n]
close $out
puts [join $table \n]
puts "compare_views: wrote $report"
if {$failures} { fail "$failures arc groups beyond [expr {$tolerance_ns * 1000}] ps at $corner" }
puts "compare_views: PASS, [dict size $flat] arcs within [expr {$tolerance_ns * 1000}] ps at $corner"
