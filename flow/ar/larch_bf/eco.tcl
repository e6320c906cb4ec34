source [file dirname [info script]]/../../larch_bf/eco.tcl
