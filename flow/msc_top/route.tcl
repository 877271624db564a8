set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
keep_scan_wire_layers
source [file join $flow_dir .. lib routed.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $out/route
file delete -force $reports
file mkdir $reports

# GLOBAL ROUTE
# The slices' LEF closes M1 to M6 over their outline, so the only signal
# layer across them is M7. Overflow stops the stage here.
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route, before repair"
report_corner_slacks $corners

# REPAIR ON GLOBAL ROUTES
# Electrical repair runs only where a limit is broken: unasked, it buffered
# long links on these parasitics by the thousand.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_global.rpt
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]} {
  repair_design
}

# Hold goes first, so that setup repair can still mend the ports' paths that
# the padding slowed.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports scan_en]
repair_setup
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "global route, after repair"
report_corner_slacks $corners
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} > $reports/global_setup.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/drc.rpt -verbose 1

# ANTENNAS
# The kit has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $reports/antenna.rpt

# OUTPUT
write_routed route 0

# REPORTS
extract_routed $reports/routed.spef
puts "extracted"
report_corner_slacks $corners
report_summary $reports 20
