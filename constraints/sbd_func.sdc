# sbd functional mode

source /opt/signoff/sdc.tcl

set clk_period 6.666
set ring_period 20.0

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.6 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Neighbours
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets from the mean clock arrival
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Sample input
set_input_delay {*}$clk_outside -max 2.9 [get_ports sample_data*]
set_input_delay {*}$clk_outside -min 0.0 [get_ports sample_data*]

# Trigger
set_output_delay {*}$clk_outside -max 2.6 [get_ports trig_*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports trig_*]

# Record stream
set_input_delay {*}$clk_outside -max 3.6 [get_ports rec_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rec_ready]
set_output_delay {*}$clk_outside -max 3.6 [get_ports {rec_data* rec_valid}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {rec_data* rec_valid}]

# Ring
set_input_delay {*}$ring_outside -max 9.0 [get_ports {ring_din ring_upd}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_din ring_upd}]
set_output_delay {*}$ring_outside -max 9.0 [get_ports ring_dout]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_dout]

# Scan chains
set_input_delay {*}$clk_outside -max 2.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$clk_outside -max 2.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$ring_outside -max 2.0 [get_ports scan_in[5]]
set_input_delay {*}$ring_outside -min 0.0 [get_ports scan_in[5]]
set_output_delay {*}$ring_outside -max 2.0 [get_ports scan_out[5]]
set_output_delay {*}$ring_outside -min 0.0 [get_ports scan_out[5]]

# Resets and test controls
# rst_n and ring_rst_n are asserted asynchronously and released through reset synchronizers. scan_en and
# test_mode reach the flops of both domains and change only while the clocks are stopped or shifting. None
# has a port budget, so each is bounded to one period from its pin and hold is not checked. The input delay
# counts from the clock's edge and only names a domain.
set_input_delay 0.0 -clock clk [get_ports {rst_n scan_en test_mode}]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n scan_en test_mode}]
set_false_path -hold -from [get_ports {rst_n scan_en test_mode}]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings
# clk and ring_clk are asynchronous and every path between them ends in an sbd_sync first stage or in a
# register that a synchronized request enables. Bound these paths to one clk period and drop hold.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
