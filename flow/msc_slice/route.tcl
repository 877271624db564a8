source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib routed.tcl]
set block [ord::get_db_block]
set out $::env(FLOW_DIR)
file delete -force $out/route
file mkdir $out/route

set_routing_layers -signal M2-M6 -clock M4-M6

# GLOBAL ROUTE
# Overflow stops the stage here, before detailed routing.
global_route -congestion_report_file $out/route/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route, before repair"
report_corner_slacks $corners

keep_port_buffers

# REPAIR ON GLOBAL ROUTES
# As after the tree, scan_en is free for the electrical and hold repair, and
# setup aims 10 ps past zero. With these margins the stream port paths came
# out of routing 0.8 ps short, against 12 ps without.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_setup -setup_margin 10
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "global route, after repair"
report_corner_slacks $corners
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} > $out/route/global_setup.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $out/route/drc.rpt -verbose 1

# ANTENNAS
# The kit has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $out/route/antenna.rpt

# OUTPUT
write_routed route 0

# REPORTS
extract_routed $out/route/routed.spef
puts "extracted"
report_corner_slacks $corners
report_clock_skew
report_clock_latency
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} > $out/route/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {fanout cap slew} > $out/route/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
