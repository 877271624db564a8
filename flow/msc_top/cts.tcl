set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $out/cts
file delete -force $reports
file mkdir $reports

# Register arrival inside a slice, from its timing view: the midpoint of the
# earliest and latest clock tree paths at the given clock slew.
proc view_insertion {view slew} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  set templates {}
  foreach {- name index} [regexp -all -inline {lu_table_template\((\w+)\) \{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set sum 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $start]
    if {$at < 0} {
      error "$view has no $type on clk"
    }
    regexp -start $at {cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $text - template values
    set index [dict get $templates $template]
    set values [split $values ,]
    set delay [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        set delay [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        break
      }
    }
    set sum [expr {$sum + $delay}]
  }
  return [expr {$sum / 2}]
}

# Midpoint of the early and late arrival of a rising clock at a pin.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text - early late]} {
    error "no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

proc report_balance {file} {
  set channel [open $file w]
  foreach corner $::corners {
    set view $::env([dict get $::slice_view $corner])
    set mean [mean_clock_arrival clk $corner]
    puts $channel [format "%s: top registers %.1f ps" $corner $mean]
    foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
      set pin [get_pins $name/clk]
      set slew [get_property $pin slew_max]
      set arrival [clock_arrival $pin $corner]
      set inside [view_insertion $view $slew]
      puts $channel [format "  %s: pin %.1f + inside %.1f (slew %.1f) = %.1f, %+.1f against the top" \
        $name $arrival $inside $slew [expr {$arrival + $inside}] [expr {$arrival + $inside - $mean}]]
    }
  }
  close $channel
  puts [exec cat $file]
}

# TREE
# The slices' clock pins are sinks with the insertion delay of their view, so
# the tree reaches them early by that much. Built on timing, the tree spent
# skew between the top's own registers (185 ps at the port registers), so it
# is built and evened out without looking at the data paths.
estimate_parasitics -placement
clock_tree_synthesis -no_timing -max_skew $clock_skew
repair_clock_tree -no_timing -max_skew $clock_skew -rounds 4
detailed_placement
check_placement
global_connect

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_balance $reports/balance.rpt
report_clock_skew > $reports/skew_before_repair.rpt
report_corner_slacks $corners
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $reports/hold_before_repair.rpt

# REPAIR
# scan_en is freed for the electrical repair, so that it gets a buffer tree,
# and for hold repair, so that the shift paths into SI are padded too.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup

unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
global_connect
write_stage cts

# REPORTS
estimate_parasitics -placement
report_balance $reports/balance.rpt
report_corner_slacks $corners
report_clock_skew > $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_cell_usage >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/summary.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} > $reports/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {fanout cap slew} > $reports/hold.rpt
puts [exec cat $reports/summary.rpt]
