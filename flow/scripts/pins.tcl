# Pin placement

source flow/scripts/open.tcl
open_stage $build_dir/macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set notch_x [expr {$width * (1.0 - $notch_width)}]
set notch_y [expr {$height * (1.0 - $notch_height)}]

# List a bus's bits in index order
proc bits {name} {
  set found {}
  foreach term [$::block getBTerms] {
    if {[regexp "^${name}\\\[(\[0-9\]+)\\\]\$" [$term getName] -> index]} {
      lappend found [list $index [$term getName]]
    }
  }
  if {![llength $found]} { error "no port $name" }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

# Place one pin on the track nearest the point, reaching 0.72 um into the die from its edge
set pin_edge [dict create]
proc put_pin {name edge layer x y} {
  if {$layer eq $::pin_layer_vertical_edge} {
    set y [expr {round($y / 0.42) * 0.42}]
    set x [expr {$edge eq "west" ? $x + 0.36 : $x - 0.36}]
    set size {0.72 0.2}
  } else {
    set x [expr {round($x / 0.48) * 0.48}]
    set y [expr {$edge eq "south" ? $y + 0.36 : $y - 0.36}]
    set size {0.2 0.72}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
  dict set ::pin_edge $name $edge
}

# Sample word and main clock on the west edge
set low [expr {[lindex $sample_span 0] * $height / $sample_span_height}]
set high [expr {[lindex $sample_span 1] * $height / $sample_span_height}]
set samples [bits sample_data]
set half [expr {[llength $samples] / 2}]
set west [concat [lrange $samples 0 [expr {$half - 1}]] clk rst_n [lrange $samples $half end]]
set pitch [expr {($high - $low) / ([llength $west] - 1)}]
set y $low
foreach name $west {
  put_pin $name west $pin_layer_vertical_edge 0 $y
  set y [expr {$y + $pitch}]
}

# Trigger on the notch's inner edges beside the corner
set x [expr {$notch_x + $trig_offset}]
foreach name [concat trig_valid [bits trig_pos]] {
  put_pin $name notch_south $pin_layer_horizontal_edge $x $notch_y
  set x [expr {$x + $trig_pitch}]
}
set y [expr {$notch_y + $trig_offset}]
foreach name [bits trig_slot] {
  put_pin $name notch_west $pin_layer_vertical_edge $notch_x $y
  set y [expr {$y + $trig_pitch}]
}

# Record stream, ring and scan on the south edge
set south [concat [bits rec_data] rec_valid rec_ready ring_clk ring_rst_n ring_din ring_upd ring_dout \
  scan_en test_mode [bits scan_in] [bits scan_out]]
set x $south_start
foreach name $south {
  put_pin $name south $pin_layer_horizontal_edge $x 0
  set x [expr {$x + $south_pitch}]
}

# Every port must have a place
foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL"} continue
  if {![dict exists $pin_edge [$term getName]]} { error "port [$term getName] has no edge" }
}

# Write the pin order for the neighbours
set out [open $build_dir/reports/pins.txt w]
foreach term [$block getBTerms] {
  if {![dict exists $pin_edge [$term getName]]} continue
  set box [$term getBBox]
  puts $out [format "%-16s %-12s %-7s %10.3f %10.3f" [$term getName] [dict get $pin_edge [$term getName]] \
    [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName] \
    [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}
close $out
puts "placed [dict size $pin_edge] pins"

write_db $build_dir/pins.odb
