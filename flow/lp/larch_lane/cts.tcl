source [file dirname [info script]]/../../larch_lane/cts.tcl
