# Guntur-FRC sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 cells; this is a ceiling at twice that
cells = 62000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks: setup uncertainty 3% of each period, hold 50 ps

[[timing.clock]]
name = ["core_clk"]
modes = ["hd", "sd"]
period_ns = 6.9444
uncertainty_ns = [0.05, 0.2083]

[[timing.clock]]
name = ["cap_hd_clk"]
modes = ["hd"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.404]

[[timing.clock]]
name = ["cap_sd_clk"]
modes = ["sd"]
period_ns = 27.7778
uncertainty_ns = [0.05, 0.8333]

[[timing.clock]]
name = ["vo_hd_clk"]
modes = ["hd"]
period_ns = 6.734
uncertainty_ns = [0.05, 0.202]

[[timing.clock]]
name = ["vo_sd_clk"]
modes = ["sd"]
period_ns = 13.8889
uncertainty_ns = [0.05, 0.4166]

[[timing.clock]]
name = ["hclk"]
modes = ["hd", "sd"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Capture bus: valid 6.1 ns after the capture edge in HD, 12.5 ns in SD

[[timing.port]]
name = ["cap*_data*"]
modes = ["hd"]
input_ns = [0.0, 6.1]

[[timing.port]]
name = ["cap*_data*"]
modes = ["sd"]
input_ns = [0.0, 12.5]

# AXI4 master

[[timing.port]]
name = ["m_axi_*"]
modes = ["hd", "sd"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 2.8]

# Output lanes

[[timing.port]]
name = ["vo*_data*"]
modes = ["hd"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["vo*_data*"]
modes = ["sd"]
output_ns = [0.0, 6.9]

# AHB-Lite and interrupt

[[timing.port]]
name = ["h*", "irq"]
modes = ["hd", "sd"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.0]

# Scan shift, against the chip test clock

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# Drive and load at every port

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput, one pixel pair per core cycle in each direction

[[goal]]
figure = "bench_capture_mpixel_per_s"
min = 288

[[goal]]
figure = "bench_output_mpixel_per_s"
min = 288

# Outline at RTL freeze: 52% utilization of the frozen netlist in a 2:1 core,
# die 3077.28 x 1546.02 um

[[goal]]
figure = "die_area_um2"
max = 4757600
