source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] clock_gate_split.tcl]
