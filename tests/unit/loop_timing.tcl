# Stage-6 paths of the loop at the slow corner

read_liberty $::env(LIBERTY)
read_verilog $::env(NETLIST)
link_design loop_stage

# Main clock, uncertainty and derate of the specification
create_clock -name clk -period 6.666 [get_ports clk]
set_clock_uncertainty 0.22 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Lanes and configuration come from flops nearby
set_input_delay 0.5 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0.0 -clock clk [all_outputs]

# Name a path end by the register that it loads or reads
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

# List the worst stage-6 endpoints, register to register
set stage_6 [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
puts "worst endpoints (slack ns, from, to):"
foreach path [find_timing_paths {*}$stage_6 -path_delay max -group_path_count 8 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "  %6.3f  %-32s %s" [get_property $path slack] [register_name [get_property $path startpoint]] [register_name [get_property $path endpoint]]]
}

# Time the class that limited release 1.3 after routing, decoder registers to the counts
proc registers_named {pattern} {
    set found {}
    foreach cell [all_registers -cells] {
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {$outputs ne "" && [string match $pattern [get_full_name [get_nets -of_objects [lindex $outputs 0]]]]} {
            lappend found $cell
        }
    }
    return $found
}
set counts [concat [registers_named u_bit_timing.ahead*] [registers_named u_bit_timing.lag*] [registers_named u_bit_timing.gen_less?1?.minuend*]]
set decoder_slack [get_property [lindex [find_timing_paths -from [registers_named u_frame_decoder.*] -to $counts -path_delay max] 0] slack]

report_checks {*}$stage_6 -path_delay max -fields {fanout slew} -digits 3
puts "worst slack, stage 6: [format %.3f [get_property [lindex [find_timing_paths {*}$stage_6 -path_delay max] 0] slack]]"
puts "worst slack, decoder to counts: [format %.3f $decoder_slack]"
puts "worst slack, all paths: [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
