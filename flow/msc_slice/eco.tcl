source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib routed.tcl]
source [file join [file dirname [info script]] .. lib eco.tcl]
set block [ord::get_db_block]
set out $::env(FLOW_DIR)
if {![info exists eco_stage]} {
  set eco_stage eco
}
file delete -force $out/$eco_stage
file mkdir $out/$eco_stage

set_routing_layers -signal M2-M6 -clock M4-M6

# PARASITICS
# Sign-off's own extraction of this same routed database is read where its
# folder is named (SS.spef and FF.spef), else the database is extracted here.
if {[info exists ::env(SLICE_ECO_SPEF_DIR)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SLICE_ECO_SPEF_DIR)/[dict get $corner_tag $corner].spef
  }
} else {
  extract_routed $out/$eco_stage/routed.spef
}
# The port budgets count from a reference register that the constraints pick
# from the arrivals at hand. Where the settings ask for it they are read again
# on the routed wires, as sign-off reads them.
if {$eco_constraints_on_wires} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
puts "routed, before the ECO"
report_corner_slacks $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$eco_stage/electrical_before.rpt

# WHAT FAILS
# The ECO runs twice. The first pass loads the slow corner alone and repairs
# setup, because the constraints pick the reference register of the port
# budgets for the corners of the session, as sign-off does for each corner
# alone. With both corners loaded the stream port paths read 6 ps better than
# at sign-off. Setup counts as failing under 10 ps and its repair aims there,
# since this extraction read those paths up to 1.2 ps better than sign-off's
# and their repair stops short of its aim.
# The second pass loads both corners and repairs hold without taking setup
# under the same margin. Hold repaired at the fast corner alone cost up to
# 22 ps of slow-corner setup, and at both corners without the margin 10 ps.
# Hold is judged with scan_en free, which times the shift paths into SI too.
# Slew and load are repaired in both passes.
set setup_margin 10
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
set setup_fails [expr {$eco_stage eq "eco" && [worst_slack -max] < $setup_margin}]
unset_case_analysis [get_ports scan_en]
set hold_fails [expr {$eco_stage eq "eco_hold" && [worst_slack -min] < $eco_hold_margin}]
set_case_analysis 0 [get_ports scan_en]
puts "$eco_stage: corners $corners, setup [expr {$setup_fails ? "under $setup_margin ps" : "met"}],\
 hold [expr {$hold_fails ? "fails" : "met"}], $electrical slew, load and fanout violations"

if {$setup_fails || $hold_fails || $electrical} {
  set pins_before [net_pins]
  remove_fillers
  set count_before [llength [$block getInsts]]
  set masters_before [placed_masters]

  keep_port_buffers

  # REPAIR
  # Only what fails is repaired.
  global_route -start_incremental
  if {$electrical} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
  }
  if {$setup_fails} {
    repair_setup -setup_margin $setup_margin
  }
  if {$hold_fails} {
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -setup_margin $setup_margin {*}[expr {$eco_hold_margin > 0 ? [list -hold_margin $eco_hold_margin] : {}}]
    set_case_analysis 0 [get_ports scan_en]
  }

  legalize_changed_cells $masters_before
  check_placement

  # REROUTE
  set changed [unroute_changed_nets $pins_before]
  puts "eco: $changed nets changed, [expr {[llength [$block getInsts]] - $count_before}] cells added"
  global_route -end_incremental

  # FILL
  filler_placement $fill_cells
  global_connect
  check_placement

  detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $out/$eco_stage/drc.rpt -verbose 1
  check_antennas -report_file $out/$eco_stage/antenna.rpt
} else {
  puts "eco: nothing to repair, the routed layout stands"
}

# OUTPUT
set last [expr {$eco_stage eq "eco_hold"}]
write_routed $eco_stage $last

# REPORTS
extract_routed [expr {$last ? "$out/final.spef" : "$out/$eco_stage/final.spef"}]
puts "routed, after the ECO"
report_corner_slacks $corners
report_clock_skew
report_clock_latency
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 20 -fields {fanout cap slew} \
    > $out/$eco_stage/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 20 -fields {fanout cap slew} \
    > $out/$eco_stage/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
