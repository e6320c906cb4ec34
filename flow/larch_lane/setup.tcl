# SPEED GRADE
# core_clk at 133 or 150 MHz.
set grade $::env(GRADE)

set partitions {}

# Scan chains: port index and clocks, in chain order.
set scan_chains {0 lane_clk 1 core_clk 2 core_clk}
