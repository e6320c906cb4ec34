source $::env(FLOW_DIR)/lib/open.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/lib/spares.tcl
set ties_first [expr {[spared] && [info exists spare_ties_first]}]

# SPARE TIES FIRST
# On a level that asks for it, the groups' tie nets are routed before any
# other net, from Metal2 up, and the groups are then blocked again around
# them, so that no other net can be moved over a group to make way for a
# tie.
if {$ties_first} {
  spares_join
  spares_route_ties
  spares_block_ties
}

# DETAILED ROUTE
# Signals and clocks stay on Metal1 to Metal5; the supply straps above are the
# grid's own.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $build/reports/route_drc.rpt -verbose 1

# SPARE TIES
# The groups' tie nets are routed last, inside boxes that no other net
# crosses on Metal1 or Metal2. They start at Metal2, so that each spare pin
# takes its own via and a later change cuts one pin off without splitting
# the net.
if {[spared] && !$ties_first} {
  spares_join
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $build/reports/route_ties_drc.rpt -verbose 1
}
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/reports/route_antennas.rpt]
check_placement -verbose

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $build/9_route.odb
write_def $build/9_route.def

read_extracted_parasitics route
report_clock_trees route
report_stage route extracted [dict create router_violations $violations antenna_nets $antennas]
