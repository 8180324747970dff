set eco_round 3
set fresh_extraction 1
source [file join [file dirname [info script]] eco.tcl]
