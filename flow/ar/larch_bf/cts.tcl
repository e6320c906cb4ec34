source [file dirname [info script]]/../../lp/larch_bf/cts.tcl
