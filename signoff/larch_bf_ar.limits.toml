kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 5.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 15.036
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "lane_clk*"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = "lane_clk*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "lane*_data*"
modes = ["func"]
input_ns = [1.0, 8.0]
against = "pin"

[[timing.port]]
name = "lane*_k*"
modes = ["func"]
input_ns = [1.0, 8.0]
against = "pin"

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "slot_*"
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

[[goal]]
figure = "bench_instant_cycles"
max = 8

# Outline of release 1.1, kept for the drop-in: 3,059.04 x 1,499.40 um.
[[goal]]
figure = "die_area_um2"
max = 4590000

# Power of the block at the typical corner on the top's workload, each
# partition copy at its own run: the low-power revision's 79.83 mW (run 27)
# within 2%, with the same benches.
[[goal]]
figure = "power_mw"
max = 81.5
