source [file dirname [info script]]/../../lp/larch_lane/floorplan.tcl
