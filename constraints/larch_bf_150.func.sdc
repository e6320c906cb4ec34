# 150 MHZ GRADE, FUNCTIONAL MODE
# core_clk at 150 MHz (6.666 ns) and cfg_clk at 75 MHz; the lane clocks, uncertainties and every port budget
# of the top are the 133 MHz grade's.

# CORE CLOCK
create_clock -name core_clk -period 6.666 [get_ports core_clk]
# Clock generator jitter and tree margin.
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# CONFIGURATION CLOCK
# The divider's clock gate passes every second core_clk pulse, so cfg_clk rises at core_clk edges 1 and 5 and
# falls at edge 2. The gate's output is only reached from its CLK pin, so the latency is traced along the clock.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} [get_pins u_clock_reset.u_cfg_clock_gate.u_cell/GCLK]
set_clock_uncertainty -setup 0.25 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# LANE CLOCKS
# The recovered clocks' jitter and the tree's, summed root-sum-square, plus margin.
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 20.0 [get_ports lane_clk$lane]
  set_clock_uncertainty -setup 0.6 [get_clocks lane_clk$lane]
  set_clock_uncertainty -hold 0.05 [get_clocks lane_clk$lane]
}

# MODE
# Functional mode: every scan mux selects functional data and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: every reset is released through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] larch_bf.sdc]
