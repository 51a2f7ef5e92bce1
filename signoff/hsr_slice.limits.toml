# Orographic-HSR slice: the specification's targets
kind = "block"
kit = "ihp-sg13g2"
cells = 42000                  # ceiling: twice the slice estimate of 21,000

[limits]
ir_drop_pct = 1.5              # 3% per rail shared out: 1.5% top, 1.5% slice

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.25]

# scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# outline at RTL freeze: 62% utilization beside the memory column
[[goal]]
figure = "die_area_um2"
max = 1395350
