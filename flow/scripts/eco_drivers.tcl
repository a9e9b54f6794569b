# Stronger drivers for the pins near or over the slew or capacitance limit on the extraction
# repair_design judges a net by its estimated length, so a net that detours round an SRAM row can stay over the
# limits after it. Each driver of such a net takes the next larger size of its own cell, or, where the library
# has none, a buffer beside it that drives the whole net. Pins within 10% of their limit count too, because
# the new route of the round moves nets that sit just under a limit across it.

proc strengthen_drivers {report_file prefix {margin 0.1}} {
  set violators $::build_dir/reports/${prefix}_violators.txt
  report_check_types -max_slew -max_capacitance -max_count 2000 -corner slow > $violators
  set drivers {}
  set driven [dict create]
  set file [open $violators]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> name limit slack]
        && $slack < $margin * $limit} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set net [get_nets -of_objects $pin]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        if {[lsearch -exact $drivers [get_full_name $inst]] < 0} {
          lappend drivers [get_full_name $inst]
          dict set driven [get_full_name $inst] $net
        }
      }
    }
  }
  close $file
  set resized 0
  set buffered 0
  foreach name $drivers {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set larger ""
    if {[regexp {^(.*_)([0-9]+)$} $master -> base size]} {
      foreach next {2 4 8 16} {
        if {$next <= $size} continue
        set cell [get_lib_cells -quiet */$base$next]
        if {$cell ne "" && ![get_property [lindex $cell 0] dont_use]} {
          set larger [lindex $cell 0]
          break
        }
      }
    }
    if {$larger ne ""} {
      replace_cell $inst $larger
      incr resized
    } else {
      set location [[sta::sta_to_db_inst $inst] getLocation]
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
      # Buffer the net that is over the limit, which is the only one of a driver with two outputs
      insert_buffer -buffer_cell sg13g2_buf_8 -net [dict get $driven $name] -location $location \
        -buffer_name ${prefix}_drive_$buffered -net_name ${prefix}_drive_net_$buffered
      incr buffered
    }
  }
  report_figure $report_file ${prefix}_drivers_resized $resized
  report_figure $report_file ${prefix}_drivers_buffered $buffered
}
