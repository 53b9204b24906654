source [file join [file dirname [info script]] test_nets.tcl]
