source [file dirname [info script]]/../../larch_bf/setup.tcl

# STRIP
# Frozen at the derivative's RTL freeze: 64 rows, as the first pass sized
# them from its netlist at 52% starting utilization with 2% of the cell area
# for the spare groups (run 20). With the partitions' frozen outline this
# holds the die at 3,443.04 x 1,684.62 um; the floorplan prints the starting
# utilization that the netlist gives in it.
set frozen_strip_rows 64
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
