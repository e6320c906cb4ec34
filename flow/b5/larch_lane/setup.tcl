source [file dirname [info script]]/../../larch_lane/setup.tcl

# SPARES
# Groups on a 140 um grid over the whole core, about 2% of the cell area.
set spare_grid 140.0
# ECO rounds keep their new wires off the groups too.
set spare_eco_keepout 1

# OUTPUT PORT BUFFERS
set output_buffer_cell sg13g2_buf_4
