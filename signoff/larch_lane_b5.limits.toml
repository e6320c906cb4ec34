kind = "block"
kit = "ihp-sg13g2"
cells = 43000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 5.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.518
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
name = "lane_clk*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# Outline at the 5-beam RTL freeze: 820.80 x 1,391.04 um at 52% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 1142000
