source [file dirname [info script]]/../../lp/larch_lane/pdn.tcl
