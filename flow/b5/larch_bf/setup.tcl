source [file dirname [info script]]/../../larch_bf/setup.tcl

# STRIP
# Frozen at the derivative's RTL freeze: 64 rows, as the first pass sized
# them from its netlist at 52% starting utilization with 2% of the cell area
# for the spare groups (run 20). With the partitions' frozen outline this
# holds the die at 3,443.04 x 1,684.62 um; the floorplan prints the starting
# utilization that the netlist gives in it.
set frozen_strip_rows 64
set spare_share 0.02

# ROWS ABOVE BLOCK BUFFER 1
# The strip's global-route overflow gathered over block buffer 1, where the
# nets to lanes 2 and 3 and to the buffer's pins cross the rows between the
# buffer and the partitions. The placer keeps those rows at 85% of its
# density and no spare group stands there (run 23).
set buffer_rows_density 85

# LANE PORT BUFFERS
set port_buffer_cell sg13g2_buf_4

# SRAMS
set sram_ends 1

# SPARES
# Both bands of groups lie above the SRAMs, which stand at the strip's
# ends. None stands above block buffer 1, so the far pitch is closer than
# the 4-beam base's, for about 2% of the cell area.
set spare_bands {0.65 0.85}
set spare_far_pitch 105.0
# ECO rounds keep their new wires off the groups too.
set spare_eco_keepout 1
