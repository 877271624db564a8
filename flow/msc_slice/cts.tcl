source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set out $::env(FLOW_DIR)
file mkdir $out/cts

set_routing_layers -signal M2-M6 -clock M4-M6

# Clock wires are estimated at M5's resistance (19 ohm/um) rather than the
# platform's 51, since the tree is routed on M4 to M6.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM CLOCK PINS
# Left on the net, the SRAMs would get a macro tree of their own, clocked
# apart from the registers. Their clock pins come off the net here and are
# hung on the register tree below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram7_* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the tree"

# TREE
# Skew is bounded at 25 ps, under the 30 ps by which the port registers may
# stray from the mean arrival.
clock_tree_synthesis -max_skew 25 -max_slew 50

# Each SRAM gets a clock buffer of its own beside its clock pin, a copy of
# the leaf buffer nearest to the pin and fed from the same net. A leaf net
# would take the SRAM's 25 fF and a wire of up to 55 um, which put the top
# SRAMs 70 to 100 ps behind the registers.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaf_buffers [$iterm getInst] 1
    }
  }
}
set count 0
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best ""
  set best_distance 0
  foreach buffer [dict keys $leaf_buffers] {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }

  set sram [$iterm getInst]
  set box [$sram getBBox]
  set gap [ord::microns_to_dbu 2.0]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $gap - [[$best getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$count]
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s (%s), leaf buffer %s %.1f um away" [$sram getName] \
    [$buffer getName] [[$best getMaster] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  incr count
}
global_connect
detailed_placement

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the registers' mean clock arrival, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $out/cts/skew_before_repair.rpt
report_clock_latency > $out/cts/latency_before_repair.rpt

keep_port_buffers

# REPAIR
# scan_en is freed for the electrical repair, so that it keeps its buffer
# tree, and for hold repair, so that the shift paths into SI get their
# padding. Setup is repaired in functional mode alone, 10 ps past zero for
# the wires to come.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10

unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement

# OUTPUT
write_db $out/cts.odb
write_def $out/cts.def

# REPORTS
estimate_parasitics -placement
report_corner_slacks $corners
report_clock_skew
report_clock_latency
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} > $out/cts/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {fanout cap slew} > $out/cts/hold.rpt
report_design_area
report_cell_usage
report_check_types -max_slew -max_capacitance -max_fanout -violators
