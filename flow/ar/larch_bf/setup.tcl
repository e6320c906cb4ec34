source [file dirname [info script]]/../../lp/larch_bf/setup.tcl

# SPARES
# The tie nets are routed before every other net and held, and the groups
# stay blocked on Metal1 and Metal2 through detailed routing and the ECO
# rounds. ECO rounds then route their new wires around the groups as they
# stand, with nothing taken off them.
set spare_ties_first 1
unset spare_eco_keepout
