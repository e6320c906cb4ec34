source [file dirname [info script]]/../../larch_bf/setup.tcl

# STRIP
# Sized from the netlist at 52% starting utilization, with 2% of the cell
# area for the spare groups.
set strip_utilization 0.52
set spare_share 0.02

# LANE PORT BUFFERS
set port_buffer_cell sg13g2_buf_4

# SRAMS
set sram_ends 1

# SPARES
# Both bands of groups lie above the SRAMs, which stand at the strip's
# ends, and the far pitch is closer than the 4-beam base's, for about 2% of
# the cell area.
set spare_bands {0.65 0.85}
set spare_far_pitch 150.0
# ECO rounds keep their new wires off the groups too.
set spare_eco_keepout 1
