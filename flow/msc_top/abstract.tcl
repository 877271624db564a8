set corners [list $::env(TOP_VIEW_CORNER)]
source [file join [file dirname [info script]] setup.tcl]
set views $out/abstract
file mkdir $views

# TIMING VIEW
# One corner a session, so the view takes no other corner's delays. The
# parasitics are OpenROAD's extraction of the final layout, read by setup.tcl
# ahead of the constraints.
set corner [lindex $corners 0]

# scan_en is held at 0 in func but timed as data in shift, so the view is
# written with it free and carries its setup and hold arcs.
unset_case_analysis [get_ports scan_en]
write_timing_model -corner $corner -library_name ${design_name}_$corner $views/$design_name.$corner.lib

# LEF
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
}
