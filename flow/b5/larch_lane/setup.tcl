source [file dirname [info script]]/../../larch_lane/setup.tcl

# SPARES
# Groups on a 150 um grid over the whole core, about 2% of the cell area.
set spare_grid 150.0
