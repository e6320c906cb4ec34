source [file dirname [info script]]/../../larch_bf/setup.tcl

# LANE PORT BUFFERS
set port_buffer_cell sg13g2_buf_4

# PARTITION OUTPUT BUFFERS
set partition_output_buffer_cell sg13g2_buf_4

# STRIP DENSITY
# The strip's logic packed at the placer's 60% under lanes 0 and 1, where
# every lane's nets meet the combiner and the packer, and global routing
# overflowed on the columns of the TopMetal1 straps' via stacks there,
# while the strip under lane 3 stayed sparse. A target just above the
# strip's utilization spreads it, and the placer also inflates cells where
# its own route estimate overflows.
set place_density 0.55
set routability_driven 1


# SPARES
# ECO rounds keep their new wires off the groups too.
set spare_eco_keepout 1
