# Release 1.1 of the top: ECO 1 (eco/larch_bf_eco1) on the signed-off
# release 1.0 layout. The same locked limits as the top; the design is the
# patched RTL, files.synth its synthesis, and the layout the ECO stage's.
include = "signoff/larch_bf.limits.toml"
design = "designs/larch_bf_eco1.json"

[files]
synth = "build/larch_bf_eco1/synth.v"
def = "build/larch_bf_eco1/final.def"
gds = "build/larch_bf_eco1/final.gds"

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
lef = "build/larch_lane/views/larch_lane.lef"
gds = "build/larch_lane/final.gds"
lib = { slow = "build/larch_lane/views/larch_lane_slow.lib", typical = "build/larch_lane/views/larch_lane_typ.lib", fast = "build/larch_lane/views/larch_lane_fast.lib" }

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

[power]
workload = "test=workload"

[[allow]]
what = "latch"
names = ["scan_lockup_12"]
reason = "lockup latch where chain 12 passes from cfg_clk to core_clk registers; it is open while core_clk is low and holds in shift only"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/larch_bf.lef"
built = "build/handoff/larch_bf.lef"

[[rebuilt]]
committed = "views/larch_bf_*.lib"
built = "build/handoff/larch_bf_*.lib"

# ECO
# The start is release 1.0's final layout, which make rebuilds unchanged.
# Excepted, for placement and clock_tree: the 59 gates that drove the HUNTS
# counter's old inputs, which nothing reads after the change and the ECO
# removes (placement counts a removed cell); the new register, which joins
# the core clock tree; and the leaf buffer that the ECO adds beside a full
# leaf of that tree to clock it, since every leaf of the ungated core clock
# already drives the 8 sinks that Liberty's fanout limit allows.
[frozen]
start = "build/larch_bf/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_registers.aligned_once$_DFFE_PP0P_", "eco1_clock_leaf",
  "_10443_", "_10444_", "_10445_", "_10446_", "_10447_", "_10448_", "_10449_", "_10450_",
  "_10451_", "_10452_", "_10453_", "_10454_", "_10455_", "_10456_", "_10668_", "_10669_",
  "_10670_", "_10671_", "_10672_", "_10673_", "_10674_", "_10675_", "_10676_", "_10677_",
  "_10678_", "_10680_", "_10681_", "_10682_", "_10683_", "_10684_", "_10685_", "_10686_",
  "_10687_", "_10688_", "_10689_", "_10690_", "_10691_", "_10692_", "_10693_", "_10694_",
  "_10695_", "_10696_", "_10697_", "_10698_", "_10699_", "_10700_", "_10701_", "_10702_",
  "_10703_", "_10704_", "_10705_", "_10706_", "_10707_", "_10708_", "_10709_", "_10710_",
  "_10711_", "_10712_", "rebuffer1886"
]
reason = "gates removed as dead by the HUNTS change, the new lockstep flag register and its clock leaf buffer; see the comment above"

# Bounds that the patch gives before layout (reports/patch.rpt of the ECO's
# build): its 72 cells and a tenth for repair; the 173 nets that it touches
# and two neighbours for each new cell, whose wires the router may move to
# reach the new pins.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "nets_rerouted"
max = 317
