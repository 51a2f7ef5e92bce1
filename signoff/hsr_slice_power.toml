# Release 1.5: gated divider stages, row-queue entries and result registers, held to the slice's limits
include = "signoff/hsr_slice.limits.toml"
name = "hsr_slice_power"
design = "build/hsr_slice_power/design.json"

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
synth = "build/hsr_slice_power/synth.v"
def = "build/hsr_slice_power/spares/final.def"
gds = "build/hsr_slice_power/spares/final.gds"

# The new slice drops into release 1.4's top, so its interface stays release 1.3's
[frozen]
start = "build/hsr_slice_spares/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 is placed and routed afresh from its own netlist on release 1.1's floorplan and under release 1.4's unchanged top"

# The slice's share of release 1.5's full-load target: 141.1 mW for the whole design less the top's
# 57.58 mW leaves 83.5 mW for four slices, 84.2% of their 99.2 mW in release 1.4's idle-power
# record. This run's own power figure of release 1.3's slice, 33.764 mW, scaled by that share.
[[goal]]
figure = "power_mw"
max = 28.4

[[allow]]
what = "unread_input"
names = ["col_x[9]"]
reason = "a bank word is addressed by the scene column modulo 512, and the tags carry the full column, so bit 9 of col_x selects nothing; the step bus keeps the whole column for the top's tap and the specification's port table"

# Slice bench at the ports, for the clear and pass-mode rules that the core's own steps never reach
[[extra_bench]]
top = "tb_slice_ports"
files = ["tests/slice_power/tb_slice_ports.sv"]

# Same-edge forward dropped
[[fault]]
patch = "tests/faults/stale_forward.patch"
build = "make power-sources"
fails = "bench:run/test=workload"
