set eco_round 4
set fresh_extraction 1
source [file join [file dirname [info script]] eco.tcl]
