# 150 MHZ GRADE, FUNCTIONAL MODE
# core_clk at 150 MHz (6.666 ns); the lane clock and the uncertainties are the 133 MHz grade's.

# CORE CLOCK
create_clock -name core_clk -period 6.666 [get_ports core_clk]
# Clock generator jitter and tree margin.
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# LANE CLOCK
create_clock -name lane_clk -period 20.0 [get_ports lane_clk]
# The recovered clock's jitter and the tree's, summed root-sum-square, plus margin.
set_clock_uncertainty -setup 0.6 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk]

# MODE
# Functional mode: every scan mux selects functional data and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: every reset is released through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] larch_lane.sdc]

# DESKEW AT 150 MHZ
# The release loop runs from one partition's deskew flag registers through the top's combine to the go and hunt
# registers of every partition in one core cycle. At 6.666 ns the top takes 5.0 ns at these ports: each
# partition keeps 1.416 ns inside, and the top 6.416 - 2 x 1.416 = 3.584 ns for the combine, which took 2.944 ns
# in release 1.1's flat timing at the slow corner. These replace the 133 MHz grade's 6.4 ns.
set_input_delay {*}$core_outside -max 5.0 $deskew_inputs
set_output_delay {*}$core_outside -max 5.0 $deskew_outputs
