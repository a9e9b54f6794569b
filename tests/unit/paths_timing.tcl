# Trigger and drain paths at the slow corner

foreach file $::env(LIBERTY) {
    read_liberty $file
}
read_verilog $::env(NETLIST)
link_design sbd

# Main clock, uncertainty and derate of the grade, ideal clocks
create_clock -name clk -period 6.666 [get_ports clk]
create_clock -name ring_clk -period 20.0 [get_ports ring_clk]
set_clock_groups -asynchronous -group clk -group ring_clk
set_clock_uncertainty 0.22 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Record stream budget
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_input_delay 3.6 -clock clk [get_ports rec_ready]
set_output_delay 3.6 -clock clk [get_ports {rec_data* rec_valid}]

# Name a register by the net that its output drives
proc register_name {pin} {
    if {[get_property $pin is_port]} {
        return [get_full_name $pin]
    }
    set outputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    if {$outputs eq ""} {
        return [get_full_name $pin]
    }
    return [get_full_name [get_nets -of_objects [lindex $outputs 0]]]
}

# Pick the registers whose output nets match a pattern
proc registers {pins pattern} {
    set found {}
    foreach pin $pins {
        if {[string match $pattern [register_name $pin]]} {
            lappend found $pin
        }
    }
    return $found
}

set clock_pins [all_registers -clock_pins]
set data_pins [all_registers -data_pins]
set slots [registers $clock_pins "gen_slot*"]
set drain [registers $clock_pins "u_record_drain.*"]
set pending [registers $clock_pins "gen_slot*.pending"]
set combined [registers $data_pins "u_trigger_combine.combined_*"]
set slot_ends [registers $data_pins "gen_slot*"]
set drain_ends [registers $data_pins "u_record_drain.*"]

# Count the cells between the launching register and the end
proc depth {path} {
    set cells 0
    foreach pin [get_property $path points] {
        if {[get_property [get_property $pin pin] direction] eq "output"} {
            incr cells
        }
    }
    return [expr {$cells - 1}]
}

# Report the worst endpoints of one class
proc report_class {label from to} {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
    if {$paths eq ""} {
        puts "class $label: no path"
        return
    }
    set worst [lindex $paths 0]
    set failing 0
    set deepest 0
    foreach path $paths {
        if {[get_property $path slack] < 0.6} {
            incr failing
        }
        set deepest [expr {max($deepest, [depth $path])}]
    }
    puts [format "class %s: worst %.3f ns, %s to %s, %d cells deep; deepest of %d endpoints %d cells; %d below 0.6 ns" \
        $label [get_property $worst slack] [register_name [get_property $worst startpoint]] \
        [register_name [get_property $worst endpoint]] [depth $worst] [llength $paths] $deepest $failing]
    foreach path [lrange $paths 0 4] {
        puts [format "  %6.3f  %2d  %-48s %s" [get_property $path slack] [depth $path] \
            [register_name [get_property $path startpoint]] [register_name [get_property $path endpoint]]]
    }
    report_checks -path_delay max -from [get_property $worst startpoint] -to [get_property $worst endpoint] -digits 3
}

report_class "hits into the combine" $slots $combined
report_class "drain into the writers" $drain $slot_ends
report_class "pending into the writers" $pending $slot_ends
report_class "pending into the drain" $pending $drain_ends
report_class "rec_ready into the drain" [get_ports rec_ready] $drain_ends
