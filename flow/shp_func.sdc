# shp_top, functional mode

# Clocks
create_clock -name clk -period 9.43 [get_ports clk]
create_clock -name rclk -period 20.0 [get_ports rclk]
set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test mode off
# scan_mode selects the reset bypass and forces the clock gates open.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  # Shift off. The flow leaves scan_en free while it repairs, so that the chains get
  # hold repair at the functional period in the same pass.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # While scan_en is free, its path through the scan output gates is a shift path only,
  # timed in the shift mode at 40 ns; at the functional period it would hold repair on
  # an endpoint that cannot be met.
  set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
}

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival rclk]

# Enqueue, west edge
set_input_delay {*}$core -max 3.8 [get_ports {enq_valid enq_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {enq_valid enq_data[*]}]
set_output_delay {*}$core -max 3.8 [get_ports enq_ready]
set_output_delay {*}$core -min 0.0 [get_ports enq_ready]

# Grants, east edge; the buffer manager sits across the die
set_input_delay {*}$core -max 5.0 [get_ports gnt_ready]
set_input_delay {*}$core -min 0.0 [get_ports gnt_ready]
set_output_delay {*}$core -max 5.0 [get_ports {gnt_valid gnt_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {gnt_valid gnt_data[*]}]

# Head-length returns, east edge
set_input_delay {*}$core -max 4.7 [get_ports {hl_valid hl_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {hl_valid hl_data[*]}]

# Configuration ring, south edge, rclk
set_input_delay {*}$ring -max 8.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 8.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan ports: chains 0 to 7 shift on clk, chain 8 on rclk
set core_scan [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 3.8 $core_scan
set_input_delay {*}$core -min 0.0 $core_scan
set_input_delay {*}$ring -max 3.8 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 3.8 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_output_delay {*}$ring -max 3.8 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]

# Resets
set_input_delay {*}$core -max 3.8 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring -max 3.8 [get_ports rrst_n]
set_input_delay {*}$ring -min 0.0 [get_ports rrst_n]
# Both resets are asynchronous to their clocks and are sampled by reset synchronizers,
# so their paths are bounded to one core period, without clock latency, in place of
# a clocked check.
set_max_delay -ignore_clock_latency 9.43 -from [get_ports {rst_n rrst_n}]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports {rst_n rrst_n}]

# Ring to core crossing
# Requests and acknowledges cross through two-stage synchronizers, and the address and
# data they qualify stay stable for the whole handshake, so every crossing path is
# bounded to one core period, without clock latency, and has no hold check.
set_max_delay -ignore_clock_latency 9.43 -from [get_clocks rclk] -to [get_clocks clk]
# Same bound, core to ring.
set_max_delay -ignore_clock_latency 9.43 -from [get_clocks clk] -to [get_clocks rclk]
# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks rclk] -to [get_clocks clk]
# Hold does not apply between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks rclk]
