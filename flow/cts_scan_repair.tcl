source [file join [file dirname [info script]] scan_leaf_order.tcl]
source [file join [file dirname [info script]] cts_repair.tcl]
