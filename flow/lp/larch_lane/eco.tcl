source [file dirname [info script]]/../../larch_lane/eco.tcl
