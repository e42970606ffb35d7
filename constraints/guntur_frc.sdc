# Guntur-FRC constraints for place and route

# Clocks
create_clock -name core_clk -period 6.9444 [get_ports core_clk]
create_clock -name cap_hd_clk -period 13.468 [get_ports cap_hd_clk]
create_clock -name cap_sd_clk -period 27.7778 [get_ports cap_sd_clk]
create_clock -name vo_hd_clk -period 6.734 [get_ports vo_hd_clk]
create_clock -name vo_sd_clk -period 13.8889 [get_ports vo_sd_clk]
create_clock -name hclk -period 10.0 [get_ports hclk]
create_clock -name test_clk -period 40.0 [get_ports test_clk]
set_propagated_clock [all_clocks]

# The HD and SD clocks share one tree behind each glitch-free mux and never run on it together
set_clock_groups -physically_exclusive -group [get_clocks cap_hd_clk] -group [get_clocks cap_sd_clk]
# See the capture mux groups above
set_clock_groups -physically_exclusive -group [get_clocks vo_hd_clk] -group [get_clocks vo_sd_clk]
# The test muxes pass either the test clock or the functional clocks, never both, so shift paths are timed on test_clk alone
set_clock_groups -physically_exclusive -group [get_clocks test_clk] \
    -group [get_clocks {core_clk cap_hd_clk cap_sd_clk vo_hd_clk vo_sd_clk hclk}]

# Uncertainty, 3% of each period for setup
set_clock_uncertainty -setup 0.2083 [get_clocks core_clk]
set_clock_uncertainty -setup 0.404 [get_clocks cap_hd_clk]
set_clock_uncertainty -setup 0.8333 [get_clocks cap_sd_clk]
set_clock_uncertainty -setup 0.202 [get_clocks vo_hd_clk]
set_clock_uncertainty -setup 0.4166 [get_clocks vo_sd_clk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -setup 1.2 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Capture lanes
set capture_hd [at_mean_arrival cap_hd_clk]
set capture_sd [at_mean_arrival cap_sd_clk]
set_input_delay {*}$capture_hd -max 6.1 [get_ports cap*_data*]
set_input_delay {*}$capture_hd -min 0.0 [get_ports cap*_data*]
set_input_delay {*}$capture_sd -max 12.5 -add_delay [get_ports cap*_data*]
set_input_delay {*}$capture_sd -min 0.0 -add_delay [get_ports cap*_data*]

# AXI4 master
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 3.1 [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$core -min 0.0 [get_ports -filter "direction == input" m_axi_*]
set_output_delay {*}$core -max 2.8 [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$core -min 0.0 [get_ports -filter "direction == output" m_axi_*]

# Output lanes
set output_hd [at_mean_arrival vo_hd_clk]
set output_sd [at_mean_arrival vo_sd_clk]
set_output_delay {*}$output_hd -max 3.4 [get_ports vo*_data*]
set_output_delay {*}$output_hd -min 0.0 [get_ports vo*_data*]
set_output_delay {*}$output_sd -max 6.9 -add_delay [get_ports vo*_data*]
set_output_delay {*}$output_sd -min 0.0 -add_delay [get_ports vo*_data*]

# AHB-Lite slave and interrupt
set registers [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$registers -max 5.5 $ahb_inputs
set_input_delay {*}$registers -min 0.0 $ahb_inputs
set_output_delay {*}$registers -max 5.0 [get_ports {hreadyout hresp hrdata* irq}]
set_output_delay {*}$registers -min 0.0 [get_ports {hreadyout hresp hrdata* irq}]

# Scan ports, left free so that shift paths get hold repair
set tester [at_mean_arrival test_clk]
set_input_delay {*}$tester -max 12.0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$tester -min 0.0 [get_ports {scan_en scan_in*}]

# Every other data input's early arrival against the tester, as in the shift mode.
# Only the early arrival is given, as for the resets below, so that each hold repair sees these inputs in shift.
set_input_delay {*}$tester -min 0.0 -add_delay [get_ports -filter "direction == input" \
    {hsel haddr* htrans* hwrite hsize* hwdata* hready m_axi_* cap*_data*}]

# Every output against the tester, as in the shift mode.
# Registers early on the test clock's spread of arrivals miss output hold in shift, and without this budget no repair
# saw it (route-7 missed by 0.045 ns on 24 hrdata outputs at the fast corner).
set_output_delay {*}$tester -max 12.0 -add_delay [all_outputs]
set_output_delay {*}$tester -min 0.0 -add_delay [all_outputs]

set_input_delay -clock test_clk 0.0 [get_ports test_mode]
# test_mode only selects clocks and is changed with every clock stopped, so it starts no timed path
set_false_path -from [get_ports test_mode]

# Asynchronous resets, each against its own domain.
# These are added beside the tester's early arrival below, because a plain set_input_delay on a port that already has
# a delay with a reference pin stops the second reading of these constraints after the tree is built.
set_input_delay -clock core_clk 0.0 -add_delay [get_ports core_rst_n]
set_input_delay -clock cap_hd_clk 0.0 -add_delay [get_ports cap_rst_n]
set_input_delay -clock vo_hd_clk 0.0 -add_delay [get_ports vo_rst_n]

# Bound each reset input to 5 ns, under the fastest period (6.734 ns), so that its release reaches every first synchronizer
# stage within one cycle of any clock. Hold is false because the two-stage synchronizer absorbs any arrival.
set_max_delay 5.0 -from [get_ports {core_rst_n cap_rst_n vo_rst_n}]
# See the reset bound above. The test clock is left out, so that removal in shift is repaired as below.
set_false_path -hold -from [get_ports {core_rst_n cap_rst_n vo_rst_n}] \
    -to [get_clocks {core_clk cap_hd_clk cap_sd_clk vo_hd_clk vo_sd_clk hclk}]

# AHB-Lite reset, as in the sign-off modes.
# hresetn is released synchronously to hclk and clears the register port's flops directly, so it takes the budget of
# the other AHB-Lite inputs, and recovery and removal are timed on those flops.
set_input_delay {*}$registers -max 5.5 -add_delay [get_ports hresetn]
set_input_delay {*}$registers -min 0.0 -add_delay [get_ports hresetn]
# Removal is false only into the register tree's reset synchronizer, whose two stages absorb any arrival, and only
# against hclk. The test clock is left out, so that removal in shift is repaired as below.
set_false_path -hold -from [get_ports hresetn] -through [get_pins {u_clock_reset.u_reg_reset.*/RESET_B}] \
    -to [get_clocks hclk]
# hresetn also reaches the AXI4 protocol reset synchronizer on core_clk, through an OR with core_rst_n, and in test mode,
# where the synchronizers pass their input straight through, every protocol flop. Its arrival counts from the register
# clock's mean arrival, so these paths are bounded at one hclk period plus the 5 ns reset bound in place of the core_clk
# period, which would leave the pin 1.4 ns after its 5.5 ns budget.
set_max_delay 15.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks core_clk]

# Reset releases against the tester, as in the shift mode.
# The shift mode times removal from each reset port at the test clock's mean arrival, and the synchronizers late on
# the core tree missed it by up to 0.194 ns in release 1.1, because no repair saw that check. Only the early arrival is
# given, because the 5 ns reset bound above would count the tester's late arrival and reference latency.
set_input_delay {*}$tester -min 0.0 -add_delay [get_ports {core_rst_n cap_rst_n vo_rst_n hresetn}]

# Clock domain crossings

# Every crossing is bounded by the period of the faster of its two clocks, as in the sign-off modes. Hold is false on
# each, because synchronizers decide when the destination reads.
set_max_delay 6.9444 -ignore_clock_latency -from [get_clocks cap_hd_clk] -to [get_clocks core_clk]
# See the crossing bound above
set_false_path -hold -from [get_clocks cap_hd_clk] -to [get_clocks core_clk]
# See the crossing bound above
set_max_delay 6.9444 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cap_hd_clk]
# See the crossing bound above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cap_hd_clk]
# See the crossing bound above
set_max_delay 6.734 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks vo_hd_clk]
# See the crossing bound above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks vo_hd_clk]
# See the crossing bound above
set_max_delay 6.734 -ignore_clock_latency -from [get_clocks vo_hd_clk] -to [get_clocks core_clk]
# See the crossing bound above
set_false_path -hold -from [get_clocks vo_hd_clk] -to [get_clocks core_clk]
# See the crossing bound above
set_max_delay 6.9444 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# See the crossing bound above
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# See the crossing bound above
set_max_delay 6.9444 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# See the crossing bound above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# See the crossing bound above
set_max_delay 10 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks cap_hd_clk]
# See the crossing bound above
set_false_path -hold -from [get_clocks hclk] -to [get_clocks cap_hd_clk]
# See the crossing bound above
set_max_delay 10 -ignore_clock_latency -from [get_clocks cap_hd_clk] -to [get_clocks hclk]
# See the crossing bound above
set_false_path -hold -from [get_clocks cap_hd_clk] -to [get_clocks hclk]
# See the crossing bound above
set_max_delay 6.734 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks vo_hd_clk]
# See the crossing bound above
set_false_path -hold -from [get_clocks hclk] -to [get_clocks vo_hd_clk]
# See the crossing bound above
set_max_delay 6.734 -ignore_clock_latency -from [get_clocks vo_hd_clk] -to [get_clocks hclk]
# See the crossing bound above
set_false_path -hold -from [get_clocks vo_hd_clk] -to [get_clocks hclk]
# See the crossing bound above
set_max_delay 6.9444 -ignore_clock_latency -from [get_clocks cap_sd_clk] -to [get_clocks core_clk]
# See the crossing bound above
set_false_path -hold -from [get_clocks cap_sd_clk] -to [get_clocks core_clk]
# See the crossing bound above
set_max_delay 6.9444 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cap_sd_clk]
# See the crossing bound above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cap_sd_clk]
# See the crossing bound above
set_max_delay 6.9444 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks vo_sd_clk]
# See the crossing bound above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks vo_sd_clk]
# See the crossing bound above
set_max_delay 6.9444 -ignore_clock_latency -from [get_clocks vo_sd_clk] -to [get_clocks core_clk]
# See the crossing bound above
set_false_path -hold -from [get_clocks vo_sd_clk] -to [get_clocks core_clk]
# See the crossing bound above
set_max_delay 10 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks cap_sd_clk]
# See the crossing bound above
set_false_path -hold -from [get_clocks hclk] -to [get_clocks cap_sd_clk]
# See the crossing bound above
set_max_delay 10 -ignore_clock_latency -from [get_clocks cap_sd_clk] -to [get_clocks hclk]
# See the crossing bound above
set_false_path -hold -from [get_clocks cap_sd_clk] -to [get_clocks hclk]
# See the crossing bound above
set_max_delay 10 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks vo_sd_clk]
# See the crossing bound above
set_false_path -hold -from [get_clocks hclk] -to [get_clocks vo_sd_clk]
# See the crossing bound above
set_max_delay 10 -ignore_clock_latency -from [get_clocks vo_sd_clk] -to [get_clocks hclk]
# See the crossing bound above
set_false_path -hold -from [get_clocks vo_sd_clk] -to [get_clocks hclk]
