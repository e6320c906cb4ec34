# ECO STAGE
# The timing ECO on extracted parasitics: what still misses after the
# router is repaired on the routed database, and nothing changes where
# nothing misses. 20 ps of guard covers the difference between the flow's
# extraction and sign-off's.
source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/eco.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set figures [eco_timing 0.02 3]

report_clock_trees eco
report_stage eco extracted $figures
report_summary
