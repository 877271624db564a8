set corners [list $::env(TOP_VIEW_CORNER)]
source [file join [file dirname [info script]] setup.tcl]
set views $out/abstract
file mkdir $views

# TIMING VIEW
# One corner a session, so the view takes no other corner's delays.
set corner [lindex $corners 0]
read_spef $out/final.spef
write_timing_model -corner $corner -library_name msc_top_$corner $views/msc_top.$corner.lib

# LEF
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/msc_top.lef
}
