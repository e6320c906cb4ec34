source [file dirname [info script]]/../../larch_lane/setup.tcl

# OUTPUT PORT BUFFERS
# Sized by rule, as in the 5-beam partition, so that the timing view's
# output arcs hold at the top's light loads behind its output buffers.
set output_buffer_cell sg13g2_buf_4
