set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
keep_scan_wire_layers
source [file join $flow_dir .. lib routed.tcl]
source [file join $flow_dir .. lib eco.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $out/eco
file delete -force $reports
file mkdir $reports

# PARASITICS
# OpenROAD's extraction of the routed database is read where its folder is
# given (SS.spef and FF.spef, by setup.tcl ahead of the constraints and here
# again), else the database is extracted here.
set corner_spef {slow SS fast FF}
if {[info exists ::env(TOP_SPEF_DIR)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(TOP_SPEF_DIR)/[dict get $corner_spef $corner].spef
  }
} else {
  extract_routed $reports/routed.spef
}
puts "routed, before the ECO"
report_corner_slacks $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_before.rpt

# WHAT FAILS
# Hold is judged with scan_en free, so that the shift paths into SI count too.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
set setup_fails [expr {[worst_slack -max] < $eco_setup_margin}]
unset_case_analysis [get_ports scan_en]
set hold_fails [expr {[worst_slack -min] < 0}]

# SURPLUS HOLD BUFFERS
# The route stage pads hold on global routes, where the register tree reads
# about 30 ps later at the fast corner than it does routed and extracted, so
# many of its hold buffers are not needed here. A hold buffer goes if every
# path through it keeps the floor below without the buffer's own delay, at
# both corners. Each is judged again just before it goes, so that two buffers
# on one path do not count on the same slack.
proc hold_room {name} {
  set room 1e30
  foreach corner $::corners {
    set ends [find_timing_paths -path_delay min -corner $corner -through [get_pins $name/A] -group_path_count 1]
    if {![llength $ends]} continue
    set end [lindex $ends 0]
    foreach point [$end points] {
      set pin [get_full_name [$point pin]]
      if {$pin eq "$name/A"} {
        set arrival_a [$point arrival]
      } elseif {$pin eq "$name/Y"} {
        set arrival_y [$point arrival]
      }
    }
    set room [expr {min($room, ([$end slack] - ($arrival_y - $arrival_a)) * 1e12)}]
  }
  return $room
}

# Sign-off times each corner from a reference register of its own, and read
# hold into the input port registers 3.4 ps under this session at the fast
# corner (+0.8 against +4.1 ps), so a buffer goes only with 5 ps to spare
# over the margin.
set hold_room_floor [expr {$hold_margin + 5.0}]

# A hold buffer that is the only cell on an input port's net serves as the
# port's buffer, and one that drives a port is the port's last cell, so
# neither is judged. One that only reads an output port's net may go.
proc touches_port {inst} {
  foreach bterm [[[$inst findITerm A] getNet] getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return [llength [[[$inst findITerm Y] getNet] getBTerms]]
}

set surplus {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match hold* $name] && ![$inst isDoNotTouch] && ![touches_port $inst]} {
    set room [hold_room $name]
    if {$room >= $hold_room_floor} {
      lappend surplus [list $name $room]
    }
  }
}
set surplus [lsort -real -decreasing -index 1 $surplus]
set_case_analysis 0 [get_ports scan_en]
puts "eco: setup [expr {$setup_fails ? "fails" : "met"}], hold [expr {$hold_fails ? "fails" : "met"}],\
 $electrical slew, load and fanout violations, [llength $surplus] hold buffers with room to go"

if {$setup_fails || $hold_fails || $electrical || [llength $surplus]} {
  set pins_before [net_pins]
  remove_fillers
  set count_before [llength [$block getInsts]]
  set masters_before [placed_masters]

  # REPAIR
  # Only what fails is repaired. Setup counts as failing under the margin
  # that settings.tcl gives, with its reason, in its ECO section.
  global_route -start_incremental

  # Surplus hold buffers first, so that setup repair sees the paths without them.
  unset_case_analysis [get_ports scan_en]
  suppress_message RSZ 26
  suppress_message RSZ 97
  set removed 0
  # The resizer refuses to remove a buffer that drives a cell marked dont
  # touch, which kept 694 hold buffers in front of the output ports' kept
  # buffers, so the mark is lifted from the loads while the buffer goes.
  foreach entry $surplus {
    set name [lindex $entry 0]
    if {[hold_room $name] >= $hold_room_floor} {
      set kept {}
      foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$load isDoNotTouch]} {
          $load setDoNotTouch 0
          lappend kept $load
        }
      }
      remove_buffers [get_cells $name]
      foreach load $kept {
        $load setDoNotTouch 1
      }
      if {[$block findInst $name] eq "NULL"} {
        incr removed
      }
    }
  }
  unsuppress_message RSZ 26
  unsuppress_message RSZ 97
  set hold_fails [expr {[worst_slack -min] < 0}]
  set_case_analysis 0 [get_ports scan_en]
  puts "eco: $removed hold buffers removed"

  # A removed buffer leaves its driver with the buffer's loads, so slew, load
  # and setup are judged again on the paths without it: a trial that kept the
  # verdicts of before the removal left an AND2x2 driving 75 pins at 302 ps
  # of slew and the ECO at -66 ps setup.
  if {$removed} {
    unset_case_analysis [get_ports scan_en]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
      + [sta::max_fanout_violation_count]}]
    set_case_analysis 0 [get_ports scan_en]
    set setup_fails [expr {[worst_slack -max] < $eco_setup_margin}]
    puts "eco: after the removal, setup [expr {$setup_fails ? "fails" : "met"}], $electrical slew, load and fanout violations"
  }
  if {$electrical} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
  }
  if {$setup_fails} {
    repair_setup -setup_margin $eco_setup_margin
  }
  if {$hold_fails} {
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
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

  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/drc.rpt -verbose 1
  check_antennas -report_file $reports/antenna.rpt
} else {
  puts "eco: nothing to repair, the routed layout stands"
}

# OUTPUT
write_routed eco 1

# REPORTS
extract_routed $out/final.spef
puts "routed, after the ECO"
report_corner_slacks $corners
report_summary $reports 20
