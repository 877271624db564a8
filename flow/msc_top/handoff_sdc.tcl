set corners slow
source [file join [file dirname [info script]] setup.tcl]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
