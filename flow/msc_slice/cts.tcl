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

# SRAM CLOCKS
# Each SRAM's gate drives a buffer of its own beside the macro's clock pin.
# The gate alone cannot drive the macro's 25 fF within its 227 ps transition
# limit. The buffer is a BUFx8: copies of the nearest leaf buffer were as
# small as BUFx3, which left 100 ps of slew at the macro at the slow corner.
# The gates stay on the clock net as sinks of the register tree, like the
# bank gates, so the tree balances each macro's branch against the flops.
# Fed after the tree from its leaf nets, the gates loaded those nets and put
# the macros and the registers beside them 100 ps behind the rest.
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set sram_pins {}
foreach gate [clock_gates] {
  if {[drives_macro $gate]} {
    lappend sram_pins [lindex [gated_sinks $gate] 0]
  }
}

proc buffer_sram_clock {iterm master name} {
  set block [ord::get_db_block]
  set driver [[$iterm getNet] getFirstOutput]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set box [[$iterm getInst] getBBox]
  set gap [ord::microns_to_dbu 2.0]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $gap - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$iterm getNet] setSigType CLOCK
  set gated [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s through %s" [[$iterm getInst] getName] [[$driver getInst] getName] $name]
}

set count 0
foreach iterm $sram_pins {
  buffer_sram_clock $iterm $sram_buffer clkbuf_sram_$count
  incr count
}

# TREE
# Skew is bounded at 25 ps, under the 30 ps by which the port registers may
# stray from the mean arrival. The gates are sinks of the tree, and the
# branches behind them are balanced against the free flops. The tree builder
# copies a gate whose flops lie far apart, so that each copy drives a
# cluster of its own.
clock_tree_synthesis -max_skew 25 -max_slew 50 -clone_clock_gates

# Where the tree builder took a macro's buffer out, the macro gets it back.
foreach iterm $sram_pins {
  if {[string match ICG* [[[[[$iterm getNet] getFirstOutput] getInst] getMaster] getName]]} {
    buffer_sram_clock $iterm $sram_buffer clkbuf_sram_$count
    incr count
  }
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
repair_setup -setup_margin 10

unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

estimate_parasitics -placement
repair_setup -setup_margin 10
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
