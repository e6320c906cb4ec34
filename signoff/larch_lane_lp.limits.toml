kind = "block"
kit = "ihp-sg13g2"
cells = 34000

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

# Outline of release 1.1, kept for the drop-in: 724.80 x 1,243.62 um.
[[goal]]
figure = "die_area_um2"
max = 902000

# Power at the typical corner on the partition bench's protocol run: 10% under
# release 1.1's partition (20.80 mW), with the same bench.
[[goal]]
figure = "power_mw"
max = 18.7
