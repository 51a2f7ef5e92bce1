# Orographic-HSR top level: the specification's targets
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the top's own estimate of 32,000

[limits]
ir_drop_pct = 1.5              # 3% per rail shared out: 1.5% top, 1.5% slice

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.25]

# AXI4-Lite clock, core divided by two
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.25]

# PHY pixel clock, asynchronous
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

# scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# AXI4-Stream on the north edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# AXI4-Lite on the north edge, timed on cfg_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 6.3]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_4"
load_ff = 20

# tester budget in scan shift, 20% of the shift period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

# drivers and loads of every other functional port
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

# sensor rate: a frame every 1,088 pixel clocks
[[goal]]
figure = "bench_frame_cycles"
max = 1088

# outline at RTL freeze: the west column and four slices at 62% utilization, 2:1
[[goal]]
figure = "die_area_um2"
max = 8735300

[[goal]]
figure = "aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
