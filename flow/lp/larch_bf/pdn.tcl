source [file dirname [info script]]/../../larch_bf/pdn.tcl
