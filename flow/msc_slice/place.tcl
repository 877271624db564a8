source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
set out $::env(FLOW_DIR)
file mkdir $out/place

set_routing_layers -signal M2-M6 -clock M4-M6

# SCAN FLOPS
scan_swap_flops scan_en

# FIRST PLACEMENT
# A quick placement by wire length gives the flops the places that the chains
# are ordered by.
set density 0.6
global_placement -skip_io -density $density

# SCAN CHAINS
scan_stitch_by_location 4 scan_in scan_out $out/place/scan_chains.txt

# GLOBAL PLACEMENT
buffer_ports
global_placement -timing_driven -density $density

# REPAIR
# Functional constraints hold scan_en at 0, and a port under case analysis
# keeps all its loads. The enable is freed while the design is repaired, so
# that it gets its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement

# OUTPUT
write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} \
  > $out/place/setup.rpt
report_tns
report_wns
report_design_area
report_cell_usage
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CONGESTION
global_route -allow_congestion -verbose -congestion_report_file $out/place/congestion.rpt
