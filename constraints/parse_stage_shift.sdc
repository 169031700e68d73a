# Parse stage tile, scan shift

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set core_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Test pins
# The test data register holds scan_en high while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on for the whole scan test, so the resets drive the registers straight.
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set core_pins [expr {0.45 * $core_period}]
set ring_pins [expr {0.45 * $ring_period}]

# Stage input and output
# Hold does not depend on the period, so the stage and ring outputs keep the
# hold margin that neighbouring tiles need in operation.
set stage_inputs [get_ports {in_valid in_window in_meta in_state in_offset in_pos in_done}]
set_input_delay {*}$core_clock -max $core_pins $stage_inputs
# As in operation, the sending tile holds its outputs past the skew between
# neighbouring tiles, which the minimum of 30 ps credits.
set_input_delay {*}$core_clock -min 30 $stage_inputs
set stage_outputs [get_ports {out_valid out_window out_meta out_state out_offset out_pos out_done}]
set_output_delay {*}$core_clock -max $core_pins $stage_outputs
set_output_delay {*}$core_clock -min -60 $stage_outputs

# Stage result
set result_outputs [get_ports {result_valid result result_miss}]
set_output_delay {*}$core_clock -max $core_pins $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# Register ring
set_input_delay {*}$ring_clock -max $ring_pins [get_ports {ring_in_ctl ring_in_data}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_ctl ring_in_data}]
set_output_delay {*}$ring_clock -max $ring_pins [get_ports {ring_out_ctl ring_out_data}]
set_output_delay {*}$ring_clock -min -60 [get_ports {ring_out_ctl ring_out_data}]

# Scan chains, 0 to 7 on clk and 8 on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max $core_pins $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $core_pins $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max $ring_pins [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max $ring_pins [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

# Test pins and resets
set_input_delay {*}$core_clock -max $core_pins [get_ports {scan_en test_mode rst_n}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en test_mode rst_n}]
set_input_delay {*}$ring_clock -max $ring_pins [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_rst_n]

# Core and ring crossings
# Every word that crosses between clk and ring_clk is held until a toggle has
# passed a two-flop synchronizer in the capturing domain, so it is read at least
# one capturing period after it was launched. Bound each direction to one period
# of the capturing clock, and drop the hold check that a held word does not need.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $ring_period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
