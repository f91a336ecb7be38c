source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
