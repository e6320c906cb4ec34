source [file dirname [info script]]/../../lp/larch_lane/cts.tcl
