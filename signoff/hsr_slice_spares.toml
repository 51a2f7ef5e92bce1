# Release 1.3: spare cells in release 1.1's final slice, held to the slice's limits
include = "signoff/hsr_slice.limits.toml"
name = "hsr_slice_spares"
design = "designs/hsr_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/hsr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsr_slice_shift.sdc"]

# Step bus and results, 4.5 ns outside the slice each way (specification, slice port budgets)
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "active"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "frame_*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "col_*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan ports in functional mode, chained to the top's flops like any other port
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

# Tester budget in scan shift, as at the top
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Memories and PHY of the rest of the top, which the testbench runs around the slice
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "sensor_rx_phy"
lef = "views/phy/sensor_rx_phy.lef"
lib = { slow = "views/phy/sensor_rx_phy_slow_1p08V_125C.lib", typical = "views/phy/sensor_rx_phy_typ_1p20V_25C.lib", fast = "views/phy/sensor_rx_phy_fast_1p32V_m40C.lib" }
model = ["tb/sensor_rx_phy_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan, so the RTL ties scan_out low"

[files]
synth = "build/hsr_slice/synth.v"
def = "build/hsr_slice_spares/final.def"
gds = "build/hsr_slice_spares/final.gds"

# Only fill gives way to the spares
[frozen]
start = "build/hsr_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the spare stage adds clusters in free sites of the released slice and moves or removes no released cell"

# The stage's own bounds, from its estimate: 22 clusters of 21 cells, the 88 tie nets, and
# the released nets beside them that the router takes up again (178 in the stage's own count).
# The sign-off counts 17 cells a cluster, since it leaves out the free tie cells, whose outputs
# are open, as it leaves out fill.
[[goal]]
figure = "cells_added"
min = 374
max = 374

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

[[allow]]
what = "unread_input"
names = ["col_x[9]"]
reason = "a bank word is addressed by the scene column modulo 512, and the tags carry the full column, so bit 9 of col_x selects nothing; the step bus keeps the whole column for the top's tap and the specification's port table"

# Same-edge forward dropped
[[fault]]
patch = "tests/faults/stale_forward.patch"
fails = "bench:run/test=workload"
