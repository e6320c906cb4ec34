# 150 MHz speed grade: core_clk 6.666 ns, cfg_clk 13.332 ns (core_clk divided
# by two). Every other limit is the 133 MHz grade's, the outline included, so
# that either grade fits the same place in the chip.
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
period_ns = 6.666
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

# The 133 MHz grade's outline: 724.80 x 1,243.62 um at 52% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 902000
