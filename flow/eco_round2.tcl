set eco_round 2
source [file join [file dirname [info script]] eco.tcl]
