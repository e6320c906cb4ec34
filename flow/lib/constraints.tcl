source $::env(FLOW_DIR)/lib/open.tcl

# The mode's constraints on the routed level, driving cells included, read
# after the tree so that each port budget takes its reference register. The
# slow and fast extractions of the view sessions give the clock arrivals.
foreach corner $corners {
  read_spef -corner $corner $build/parasitics/views_${corner}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 6 $::env(HANDOFF_SDC)
