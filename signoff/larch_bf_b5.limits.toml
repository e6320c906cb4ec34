kind = "block"
kit = "ihp-sg13g2"
cells = 25000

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

# Outline at the 5-beam RTL freeze: 3,443.04 x 1,684.62 um at 52% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 5801000
