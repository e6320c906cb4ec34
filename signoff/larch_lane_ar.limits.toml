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

# Power at the typical corner on the partition bench's protocol run: the
# low-power revision's 16.32 mW (run 27) within 2.5%, with the same bench.
[[goal]]
figure = "power_mw"
max = 16.7

# Cell area at the end of the flow (fill, decap and taps aside): 52% starting
# utilization in this outline. Release 1.1's partition (51.9%) and the
# low-power revision's (57.2%) both end at 1.08 times the synthesized area with
# scan twins that sets the starting utilization.
[[goal]]
figure = "cell_area_um2"
max = 287000
