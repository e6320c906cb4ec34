source [file dirname [info script]]/../../larch_bf/setup.tcl

# LANE PORT BUFFERS
set port_buffer_cell sg13g2_buf_4

# STRIP ROUTABILITY
set routability_driven 1
