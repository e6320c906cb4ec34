# Release 1.7: the area-recovered revision of the low-power revision (ar/),
# a drop-in for releases 1.4 and 1.6, with the revision's partition and a new
# top layout.
include = "signoff/larch_bf_ar.limits.toml"
design = "designs/larch_bf_ar.json"

[files]
synth = "build/larch_bf_ar/synth.v"
def = "build/larch_bf_ar/final.def"
gds = "build/larch_bf_ar/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/larch_bf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/larch_bf.shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "cfg_phase"
output_ns = [0.0, 5.5]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Shift mode keeps the functional budgets of the specification.
[[timing.port]]
name = "lane*_data*"
modes = ["shift"]
input_ns = [1.0, 8.0]

[[timing.port]]
name = "lane*_k*"
modes = ["shift"]
input_ns = [1.0, 8.0]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "slot_*"
modes = ["shift"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# MEMORIES AND PARTITIONS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "larch_lane"
lef = "build/larch_lane_ar/views/larch_lane.lef"
gds = "build/larch_lane_ar/final.gds"
lib = { slow = "build/larch_lane_ar/views/larch_lane_slow.lib", typical = "build/larch_lane_ar/views/larch_lane_typ.lib", fast = "build/larch_lane_ar/views/larch_lane_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released by the core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["u_clock_reset.u_core_reset_sync.stage2"]
to = ["u_lane*.core_rst_n"]
modes = ["func"]
reason = "the synchronized core reset also clears the lane side of each elastic buffer, through the partition's own lane reset synchronizer, which the partition's sign-off checks"

[[crossing]]
scheme = "other"
from = ["lane*_rst_n"]
to = ["u_lane*.lane_rst_n"]
modes = ["func"]
reason = "each lane reset from its PHY goes straight to its partition, whose reset synchronizers, checked at the partition's sign-off, release it in both domains"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers and weight words are 32-bit aligned, so the two low byte-address bits select nothing"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's chains are inserted after placement"

# THE LOW-POWER REVISION'S BENCH
# Writes to held weight words of every lane and bank while the stream runs.
[[extra_bench]]
top = "larch_bf_hold_tb"
files = ["build/ar/src/tests/bench/larch_tb_model.sv", "lp/bench/larch_bf_hold_tb.sv"]
plusargs = ["+test=held_words +seed=1", "+test=held_words +seed=2"]

[power]
workload = "test=workload"

[[allow]]
what = "latch"
names = ["scan_lockup_12"]
reason = "lockup latch where chain 12 passes from cfg_clk to core_clk registers; it is open while core_clk is low and holds in shift only"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/ar/larch_bf.lef"
built = "build/handoff/ar/larch_bf.lef"

[[rebuilt]]
committed = "views/ar/larch_bf_*.lib"
built = "build/handoff/ar/larch_bf_*.lib"
