source $::env(FLOW_DIR)/lib/open.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# FILL
filler_placement [fill_masters]
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $build/reports/finish_drc.rpt
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/reports/finish_antennas.rpt]

write_db $build/10_finish.odb
write_def $build/10_finish.def

read_extracted_parasitics finish
report_clock_trees finish
report_stage finish extracted [dict create router_violations $violations antenna_nets $antennas]
