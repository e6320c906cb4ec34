# The area-recovered revision's partition (ar/): the low-power revision's
# function and power in fewer cells, in release 1.1's outline and pins.
include = "signoff/larch_lane_ar.limits.toml"
design = "designs/larch_lane_ar.json"

[files]
synth = "build/larch_lane_ar/synth.v"
def = "build/larch_lane_ar/final.def"
gds = "build/larch_lane_ar/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/larch_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/larch_lane.shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "lane_data*"
input_ns = [1.0, 8.0]
against = "pin"

[[timing.port]]
name = "lane_k*"
input_ns = [1.0, 8.0]
against = "pin"

[[timing.port]]
name = "dsk_*"
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

# MEMORIES
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The top's memories, for the top's bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_writer.write_pointer_gray"]
reason = "Gray write pointer: one bit changes per step, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reader.read_pointer_gray"]
reason = "Gray read pointer: one bit changes per step, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_writer.marker_toggle"]
reason = "marker toggle, a level that changes once per marker"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.read_running", "u_writer.write_running"]
reason = "restart handshake: the read side's running flag and the writer's answer, levels until the next reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_writer.overflow"]
reason = "sticky overflow flag, a level until reset"

[[crossing]]
scheme = "qualified"
from = ["u_writer.marker_address"]
reason = "marker address, held from a lane cycle before the toggle flips and captured when the synchronized toggle changes"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "the lane reset from the PHY is asserted asynchronously in both domains and released by a reset synchronizer in each"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_lane_reset_sync.*"]
modes = ["func"]
reason = "the core reset, synchronous to core_clk, also clears the lane side of the buffer and is released there by the lane reset synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement"

# THE LOW-POWER REVISION'S BENCH
# Writes to held weight words during traffic, at a swap, at a beam-set
# change, in each cycle of a fill and after it.
[[extra_bench]]
top = "larch_lane_hold_tb"
files = ["build/ar/src/tests/bench/larch_tb_model.sv", "lp/bench/larch_lane_hold_tb.sv"]
plusargs = ["+test=traffic +seed=1", "+test=traffic +seed=2", "+test=swap +seed=1", "+test=beam_set +seed=1", "+test=fill +seed=1", "+test=core_reset +seed=1"]

# THE AREA-RECOVERED REVISION'S BENCH
# The shared AGC and the multipliers at their extremes, block ends at 8-cycle
# spacing, and a hunt and a core reset at each offset from a go.
[[extra_bench]]
top = "larch_lane_area_tb"
files = ["build/ar/src/tests/bench/larch_tb_model.sv", "ar/bench/larch_lane_area_tb.sv"]
plusargs = ["+test=agc_extremes +seed=1", "+test=mac_extremes +seed=1", "+test=agc_spacing +seed=1", "+test=agc_hunt +seed=1", "+test=agc_reset +seed=1"]

[power]
workload = "test=protocol,seed=1"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/ar/larch_lane.lef"
built = "build/handoff/ar/larch_lane.lef"

[[rebuilt]]
committed = "views/ar/larch_lane_*.lib"
built = "build/handoff/ar/larch_lane_*.lib"
