source [file dirname [info script]]/../../lp/larch_bf/pdn.tcl
