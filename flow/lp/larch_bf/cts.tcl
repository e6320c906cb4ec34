source [file dirname [info script]]/../../larch_bf/cts.tcl
