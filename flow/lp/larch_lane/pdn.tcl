source [file dirname [info script]]/../../larch_lane/pdn.tcl
