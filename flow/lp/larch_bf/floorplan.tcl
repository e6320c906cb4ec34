source [file dirname [info script]]/../../larch_bf/floorplan.tcl
