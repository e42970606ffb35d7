# Guntur-FRC constraints, scan shift mode

# Clocks
create_clock -name test_clk -period 40.0 [get_ports test_clk]
set_propagated_clock [all_clocks]

# Uncertainty, 3% of the period for setup
set_clock_uncertainty -setup 1.2 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The test clock reaches all four trees, and each glitch-free mux passes it whatever its select flops hold
set_case_analysis 1 [get_ports test_mode]
# The tester stops the SD clocks during scan, and the glitch-free muxes pass
# input 0 in test mode, so the SD-side mux flops hold their state.
set_case_analysis 0 [get_ports cap_sd_clk]
# See the SD clocks above
set_case_analysis 0 [get_ports vo_sd_clk]
# Leave scan_en free, so that the capture cycle of a scan test is timed as well
# as the shift. With the test clock on all four trees, every functional crossing
# then becomes a hold path between trees, which neither hd nor sd checks.

# Drive and load at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Every port against the tester
set tester [at_mean_arrival test_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -max 12.0 $inputs
set_input_delay {*}$tester -min 0.0 $inputs
set_output_delay {*}$tester -max 12.0 [all_outputs]
set_output_delay {*}$tester -min 0.0 [all_outputs]
