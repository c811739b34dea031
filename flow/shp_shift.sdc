# shp_top, scan shift

# Clocks: both from the tester at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name rclk -period 40.0 [get_ports rclk]
set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test mode on
# scan_mode bypasses the reset synchronizers and forces the clock gates open.
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival rclk]

# Scan and functional ports alike, 8 ns outside the block; chain 8 and the ring on rclk
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[8]}]
set core_inputs [get_ports {enq_valid enq_data[*] gnt_ready hl_valid hl_data[*] scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {enq_ready gnt_valid gnt_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 8.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 8.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$ring -max 8.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 8.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Resets
set_input_delay {*}$core -max 8.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring -max 8.0 [get_ports rrst_n]
set_input_delay {*}$ring -min 0.0 [get_ports rrst_n]
# In scan mode each reset pin drives its domain's registers straight through the
# synchronizer bypass. It is held still while shifting, so its paths are bounded to
# half a shift period, without clock latency, in place of a clocked check.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_n rrst_n}]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports {rst_n rrst_n}]

# Ring to core crossing
# No chain crosses between the clocks, and the functional crossings are synchronized;
# any path left between them is bounded to half a shift period, without clock latency.
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks rclk] -to [get_clocks clk]
# Same bound, core to ring.
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks clk] -to [get_clocks rclk]
# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks rclk] -to [get_clocks clk]
# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks rclk]
