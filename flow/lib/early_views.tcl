source $::env(FLOW_DIR)/lib/open.tcl

# A partition's views before its layout, from its floorplan with the
# synthesized netlist: ideal clocks and no wires, only this session's corner
# loaded, and constraints without driving cells, as for the routed views.
set ::env(LARCH_TIMING_VIEW) 1
set corner $::env(CORNER)
read_sdc $::env(SDC)

set views $::env(EARLY_VIEWS_DIR)
file mkdir $views
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
