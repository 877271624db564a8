set eco_stage eco_hold
source [file join [file dirname [info script]] eco.tcl]
