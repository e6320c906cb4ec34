# METAL-ONLY ROUTE
# The scratch design holds every standing net as special wiring, so the
# router lays only the pieces of the changed nets, on Metal2 and Metal3, with
# Via1 down to the cells' pins.
source $::env(FLOW_DIR)/eco2/lefs.tcl
read_def $::env(SCRATCH_DEF)

set_routing_layers -signal Metal2-Metal3 -clock Metal2-Metal3
global_route -verbose
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal3 \
  -output_drc $::env(BUILD_DIR)/reports/eco2_scratch_drc.rpt -verbose 1
puts "ECO 2: [drt::detailed_route_num_drvs] router violations in the scratch design"
write_def $::env(ROUTED_DEF)
