# Release 1.7: the top laid out again with its two mends after release 1.6, around the release 1.5 slices,
# held to the top's limits
include = "signoff/hsr_top.limits.toml"
name = "hsr_top_mend"
design = "build/eco_1_7/design.json"

# DRC of the whole die, four slices included, runs longer than the default time-outs allow
patience = 4

# clk and cfg_clk enter on their own ports with rising edges aligned, cfg_clk at half the rate
related_clocks = [["clk", "cfg_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/hsr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsr_top_shift.sdc"]

[timing]
depth_derates = "u_phy is not derated: its Liberty gives the launch window of 0.8 to 2.8 ns that the PHY guarantees at every corner, and derating it would widen that bound"

# Scan ports in functional mode, a fifth of the clk period as in shift
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.5625]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.5625]
driver = "sg13g2_buf_4"
load_ff = 20

# Pixel FIFO between pix_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray*"]
reason = "Gray write pointer into a two-stage synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray*"]
reason = "Gray read pointer into a two-stage synchronizer on pix_clk"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage*"]
reason = "FIFO words are read only once the synchronized write pointer shows them"

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sample.stage*"]
reason = "cfg_rst_n is sampled on the register clock so that the core-facing registers clear at a cfg_clk edge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the core, pixel and register reset synchronizers; the core then releases each region through one stage of its own, a cycle later"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers and the regional reset stages, and the tester drives both resets on clk"

# Memories of the top and of the slices
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Receive PHY, a black box
[[macro]]
name = "sensor_rx_phy"
lef = "views/phy/sensor_rx_phy.lef"
lib = { slow = "views/phy/sensor_rx_phy_slow_1p08V_125C.lib", typical = "views/phy/sensor_rx_phy_typ_1p20V_25C.lib", fast = "views/phy/sensor_rx_phy_fast_1p32V_m40C.lib" }
model = ["tb/sensor_rx_phy_model.sv"]

# Hardened slice
[[macro]]
name = "hsr_slice"
lef = "build/hsr_slice_power/spares/final/views/hsr_slice.lef"
gds = "build/hsr_slice_power/spares/final.gds"
lib = { slow = "build/hsr_slice_power/spares/final/views/hsr_slice_slow_1p08V_125C.lib", typical = "build/hsr_slice_power/spares/final/views/hsr_slice_typ_1p20V_25C.lib", fast = "build/hsr_slice_power/spares/final/views/hsr_slice_fast_1p32V_m40C.lib" }
report = "build/signoff/hsr_slice_power/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops and stitched into the slice chains after the floorplan"

[[rebuilt]]
committed = "views/phy/*.lib"
built = "build/phy/*.lib"

[[rebuilt]]
committed = "views/phy/*.lef"
built = "build/phy/*.lef"

# Frames whose blanking sits inside the frame period fill the pixel buffer, which the locked
# testbench's timing never does; the bench compares the packets with those of the usual timing
[[extra_bench]]
top = "tb_chip_backlog"
files = ["tb/hsr_tb_pkg.sv", "tests/chip_backlog/tb_chip_backlog.sv"]

# A core reset inside a frame must leave no trace of that frame, which a pixel domain that the
# reset missed would break; the bench compares each placement of the pulse with one in the blanking
[[extra_bench]]
top = "tb_chip_reset"
files = ["tb/hsr_tb_pkg.sv", "tests/chip_reset/tb_chip_reset.sv"]

[files]
synth = "build/hsr_top_mend/synth.v"
def = "build/hsr_top_mend/spares/final.def"
gds = "build/hsr_top_mend/spares/final.gds"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wstrb"]
reason = "registers are whole 32-bit words, so the byte address bits select nothing and every write is a whole word, as the interface description states"

# Far lanes a cycle late, planted in rtl/ and carried into the release 1.7 copy
[[fault]]
patch = "tests/faults/far_lanes_late.patch"
build = "make mend-sources"
fails = "bench:run/test=workload"

# Frame shift late
[[fault]]
patch = "tests/faults/late_shift.patch"
build = "make mend-sources"
fails = "bench:run/test=workload"
