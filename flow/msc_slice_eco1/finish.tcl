source [file join [file dirname [info script]] .. msc_slice setup.tcl]
source [file join [file dirname [info script]] .. lib routed.tcl]
set block [ord::get_db_block]
set out $::env(FLOW_DIR)
file delete -force $out/finish
file mkdir $out/finish

# OUTPUT
# The database and DEF are written before extraction, as in the base.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_sdc $out/final.sdc

# PARASITICS
extract_routed $out/final.spef
puts "routed, after the ECO"
report_corner_slacks $corners

# CHANGED PATHS
# Every path through a new net, and the counter's own endpoints, at both
# corners. scan_en stays at 0 as in the func mode.
set new_nets [get_nets eco1_*]
set counter_ends [get_pins {u_cfg.errors_q[*]$_SDFF_PP0_/D}]
foreach corner $corners {
  report_checks -path_delay max -corner $corner -through $new_nets -group_path_count 10 -fields {fanout cap slew} \
    > $out/finish/changed_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -through $new_nets -group_path_count 10 -fields {fanout cap slew} \
    > $out/finish/changed_hold_$corner.rpt
  report_checks -path_delay min_max -corner $corner -to $counter_ends -group_path_count 8 -format end \
    > $out/finish/counter_ends_$corner.rpt
}

# Worst setup and hold slack through each new net, in ps.
set fp [open $out/finish/changed_nets.rpt w]
set header [list net]
foreach corner $corners {
  lappend header setup_$corner hold_$corner
}
puts $fp [join $header "\t"]
foreach net [lsort [lmap net $new_nets {get_full_name $net}]] {
  set line [list $net]
  foreach corner $corners {
    foreach delay {max min} {
      set path [find_timing_paths -path_delay $delay -corner $corner -through [get_nets $net]]
      lappend line [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "-"}]
    }
  }
  puts $fp [join $line "\t"]
}
close $fp
puts [exec cat $out/finish/changed_nets.rpt]

report_check_types -max_slew -max_capacitance -max_fanout -violators
