source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib clock_gates.tcl]
set block [ord::get_db_block]
set out $::env(FLOW_DIR)
file mkdir $out/cts

set_routing_layers -signal M2-M6 -clock M4-M6

# Clock wires are estimated at M5's resistance (19 ohm/um) rather than the
# platform's 51, since the tree is routed on M4 to M6.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM GATES
# Left on the net, the SRAMs would get a macro tree of their own, clocked
# apart from the registers. Their gates come off the net here, macro and
# all, and are hung on the register tree below.
set sram_gates {}
foreach gate [clock_gates] {
  if {[drives_macro $gate]} {
    lappend sram_gates [list $gate [lindex [gated_sinks $gate] 0]]
    [$gate findITerm CLK] disconnect
  }
}
puts "cts: [llength $sram_gates] SRAM gates taken off the tree"

# TREE
# Skew is bounded at 25 ps, under the 30 ps by which the port registers may
# stray from the mean arrival. The bank gates are sinks of the tree, and the
# branches behind them are balanced against the free flops.
clock_tree_synthesis -max_skew 25 -max_slew 50

# FREE LEAF BUFFERS
# A leaf buffer of the free tree drives register clock pins and reaches the
# clock port through buffers alone. Those behind the bank gates are left out.
set clock_net [[$block findBTerm clk] getNet]
set free_nets [dict create $clock_net 1]
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![dict exists $free_nets $output]} {
        dict set free_nets $output 1
        lappend pending $output
      }
    }
  }
}
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $free_nets $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaf_buffers [$iterm getInst] 1
    }
  }
}

# SRAM CLOCKS
# Each SRAM's gate is fed beside the leaf buffer nearest to the macro's
# clock pin, from the same net, and drives a buffer of its own next to the
# pin. The gate alone cannot drive the macro's 25 fF within its 227 ps
# transition limit, and a leaf net would take the SRAM's load and a wire of
# up to 55 um, which put the top SRAMs 70 to 100 ps behind the registers.
# The buffer is a BUFx8: copies of the nearest leaf buffer were as small as
# BUFx3, which left 100 ps of slew at the macro at the slow corner.
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set count 0
foreach pair $sram_gates {
  lassign $pair gate iterm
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
    set x [expr {[$box xMin] - $gap - [$sram_buffer getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  [$gate findITerm CLK] connect [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$count]
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x [expr {$pin_y - [$sram_buffer getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s and %s, beside leaf buffer %s %.1f um away" [$sram getName] \
    [$gate getName] [$buffer getName] [$best getName] [ord::dbu_to_microns $best_distance]]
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
