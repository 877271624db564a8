source [file join [file dirname [info script]] setup.tcl]
set views $::env(FLOW_DIR)/abstract
file mkdir $views

# TIMING VIEW
# This session holds one corner only, so the view cannot take another
# corner's delays. The clock is propagated through the routed tree, so every
# arc carries the real insertion delay.
set corner [lindex $corners 0]
if {$::env(FLOW_PREVIOUS) eq "place"} {
  # CI's views come from the placed slice, before the tree and routing.
  estimate_parasitics -placement
} else {
  read_spef $::env(FLOW_DIR)/final.spef
}
report_clock_latency

# scan_en is held at 0 in func but timed as data in shift, so the view is
# written with it free and carries its setup and hold arcs for the top.
unset_case_analysis [get_ports scan_en]
write_timing_model -corner $corner -library_name ${design_name}_$corner $views/$design_name.$corner.lib

# LEF
# Every layer of the slice, M1 to M6, is closed to the top but for the pins.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
}
