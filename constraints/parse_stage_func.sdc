# Parse stage tile, functional mode

# Clocks
create_clock -name clk -period 678 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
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
# The test data register holds scan_en low outside scan shift.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in operation, so each raw reset reaches only its synchronizers.
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set core_pins [expr {0.45 * $core_period}]
set ring_pins [expr {0.45 * $ring_period}]

# Stage input, west edge
# The inputs get 75% of the period outside, so that R0 keeps room for the 5%
# derates on the tile's own clock latency, which charge the mean arrival late
# and R0 early. Their minimum of 30 ps credits the sending tile, which holds
# its outputs 70 ps past its mean clock, less 30 ps of skew between
# neighbouring tiles and 10 ps of hold uncertainty.
set stage_inputs [get_ports {in_valid in_window in_meta in_state in_offset in_pos in_done}]
set_input_delay {*}$core_clock -max [expr {0.75 * $core_period}] $stage_inputs
set_input_delay {*}$core_clock -min 30 $stage_inputs

# Stage output, east edge
# The outputs hold for 70 ps after the clock (the -min of -60 ps and 10 ps of
# hold uncertainty), which covers the skew and clock OCV between neighbouring
# tiles, so the next tile's inputs may change right at its own clock.
set stage_outputs [get_ports {out_valid out_window out_meta out_state out_offset out_pos out_done}]
set_output_delay {*}$core_clock -max [expr {0.30 * $core_period}] $stage_outputs
set_output_delay {*}$core_clock -min -60 $stage_outputs

# Stage result, south edge
set result_outputs [get_ports {result_valid result result_miss}]
set_output_delay {*}$core_clock -max [expr {0.50 * $core_period}] $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# Register ring
# The ring passes from tile to tile like the stage fields, so its outputs hold
# just as long.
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

# Both resets are asynchronous at the pins and, with test_mode low, reach only
# two-flop synchronizers. Bound rst_n to two core periods and ring_rst_n to
# one ring period from the pin, outside budget and the reference arrival
# included and the capturing clock's latency ignored. A rise of rst_n between
# clk edges 0 and 1 is then captured by every synchronizer that it reaches at
# edge 1, or at edge 2 at worst, so the input stage's hold-off ends at the edge
# that the documents give (plan, section Resets). Drop the hold check that an
# asynchronous input lacks.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {2 * $core_period}]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Core and ring crossings
# Every word that crosses between clk and ring_clk is held until a toggle has
# passed a two-flop synchronizer in the capturing domain, so it is read at least
# one capturing period after it was launched. Bound each direction to one period
# of the capturing clock, and drop the hold check that a held word does not need.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $ring_period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
