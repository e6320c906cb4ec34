source [file dirname [info script]]/../../larch_lane/setup.tcl
