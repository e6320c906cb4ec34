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
