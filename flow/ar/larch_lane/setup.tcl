source [file dirname [info script]]/../../lp/larch_lane/setup.tcl

# AREA RECOVERY
# Paths with setup slack beyond the margin take smaller cells on the global
# routes.
set area_recovery 100

# ABSTRACT
# The top's antenna repair counts its own lower wires against each pin's gate
# only if the abstract gives the gate area on every layer. With it on the
# wiring layer alone, a top net on Metal3 into wgt_wdata[23] of lane 1 broke
# the rule at sign-off (ratio 568) although a diode stood beside the pin.
set gate_area_every_layer 1
