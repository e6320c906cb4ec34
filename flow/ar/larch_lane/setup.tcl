source [file dirname [info script]]/../../lp/larch_lane/setup.tcl

# AREA RECOVERY
# Paths with setup slack beyond the margin take smaller cells on the global
# routes.
set area_recovery 100
