# SPEED GRADE
# core_clk at 133 or 150 MHz.
set grade $::env(GRADE)

set partitions {larch_lane}

# Scan chains: port index and clocks, in chain order. Chain 12 starts on
# cfg_clk and goes on to core_clk through a lockup latch.
set scan_chains {12 {cfg_clk core_clk} 13 core_clk}
