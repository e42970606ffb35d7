# Guntur-FRC constraints, HD mode

# Clocks
create_clock -name core_clk -period 6.9444 [get_ports core_clk]
create_clock -name cap_hd_clk -period 13.468 [get_ports cap_hd_clk]
create_clock -name vo_hd_clk -period 6.734 [get_ports vo_hd_clk]
create_clock -name hclk -period 10.0 [get_ports hclk]
set_propagated_clock [all_clocks]

# Uncertainty, 3% of each period for setup
set_clock_uncertainty -setup 0.2083 [get_clocks core_clk]
set_clock_uncertainty -setup 0.404 [get_clocks cap_hd_clk]
set_clock_uncertainty -setup 0.202 [get_clocks vo_hd_clk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional clocks pass the test muxes in this mode
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in this mode, so the scan flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]

# Hold both glitch-free muxes on their HD inputs, so that only the HD clocks reach the capture and output trees.
# The enables come from select flops behind synchronizers, which static analysis cannot evaluate.
set_case_analysis 1 [get_pins {u_clock_reset.u_cap_mux.u_and0/B}]
# See the mux enables above
set_case_analysis 0 [get_pins {u_clock_reset.u_cap_mux.u_and1/B}]
# See the mux enables above
set_case_analysis 1 [get_pins {u_clock_reset.u_vo_mux.u_and0/B}]
# See the mux enables above
set_case_analysis 0 [get_pins {u_clock_reset.u_vo_mux.u_and1/B}]

# Hold the SD clocks and the test clock low, because this mode times only its own clocks. The SD side of each
# glitch-free mux and its reset synchronizer are timed in the other mode.
set_case_analysis 0 [get_ports cap_sd_clk]
# See the stopped clocks above
set_case_analysis 0 [get_ports vo_sd_clk]
# See the stopped clocks above
set_case_analysis 0 [get_ports test_clk]

# The chip holds the scan inputs low outside test, and every scan path is timed in the shift mode
set_case_analysis 0 [get_ports scan_in*]
set_output_delay -clock core_clk 0.0 [get_ports scan_out*]
# scan_out follows the last flop of its chain, which carries functional data in this mode, and is read only in shift
set_false_path -to [get_ports scan_out*]

# Drive and load at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Capture lanes
set capture [at_mean_arrival cap_hd_clk]
set_input_delay {*}$capture -max 6.1 [get_ports cap*_data*]
set_input_delay {*}$capture -min 0.0 [get_ports cap*_data*]

# AXI4 master
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 3.1 [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$core -min 0.0 [get_ports -filter "direction == input" m_axi_*]
set_output_delay {*}$core -max 2.8 [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$core -min 0.0 [get_ports -filter "direction == output" m_axi_*]

# Output lanes
set output [at_mean_arrival vo_hd_clk]
set_output_delay {*}$output -max 3.4 [get_ports vo*_data*]
set_output_delay {*}$output -min 0.0 [get_ports vo*_data*]

# AHB-Lite slave and interrupt
set registers [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$registers -max 5.5 $ahb_inputs
set_input_delay {*}$registers -min 0.0 $ahb_inputs
set_output_delay {*}$registers -max 5.0 [get_ports {hreadyout hresp hrdata* irq}]
set_output_delay {*}$registers -min 0.0 [get_ports {hreadyout hresp hrdata* irq}]

# Asynchronous resets, each against its own domain
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock cap_hd_clk 0.0 [get_ports cap_rst_n]
set_input_delay -clock vo_hd_clk 0.0 [get_ports vo_rst_n]

# Bound each reset input to 5 ns, under the fastest period (6.734 ns), so that its release reaches every first synchronizer
# stage within one cycle of any clock. Hold is false because the two-stage synchronizer absorbs any arrival.
set_max_delay 5.0 -from [get_ports {core_rst_n cap_rst_n vo_rst_n}]
# See the reset bound above
set_false_path -hold -from [get_ports {core_rst_n cap_rst_n vo_rst_n}]

# AHB-Lite reset
# hresetn is released synchronously to hclk and clears the register port's flops directly, so it takes the budget of
# the other AHB-Lite inputs, and recovery and removal are timed on those flops.
set_input_delay {*}$registers -max 5.5 [get_ports hresetn]
set_input_delay {*}$registers -min 0.0 [get_ports hresetn]
# Removal is false only into the register tree's reset synchronizer, whose two stages absorb any arrival
set_false_path -hold -from [get_ports hresetn] -to [get_pins {u_clock_reset.u_reg_reset.*/RESET_B}]
# hresetn also reaches the AXI4 protocol reset synchronizer on core_clk, through an OR with core_rst_n. Its arrival
# counts from the register clock's mean arrival, so this crossing is bounded at one hclk period plus the 5 ns reset bound
# in place of the core_clk period, which would leave the pin 1.4 ns after its 5.5 ns budget.
set_max_delay 15.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_pins {u_clock_reset.u_axi_reset.*/RESET_B}]

# Clock domain crossings

# Every crossing is bounded by the period of the faster of its two clocks. That keeps the skew between the bits of a
# Gray pointer under one source period, and a handshaked word settled before the destination samples its toggle.
# Hold is false on each, because synchronizers decide when the destination reads.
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
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks cap_hd_clk]
# See the crossing bound above
set_false_path -hold -from [get_clocks hclk] -to [get_clocks cap_hd_clk]
# See the crossing bound above
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks cap_hd_clk] -to [get_clocks hclk]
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
