source [file dirname [info script]]/../../larch_lane/setup.tcl

# SPARES
# Groups on a 140 um grid over the whole core, about 2% of the cell area.
set spare_grid 140.0
# ECO rounds keep their new wires off the groups too.
set spare_eco_keepout 1
