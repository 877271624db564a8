set level $::env(VT_LEVEL)
set corners slow
source [file join [file dirname [info script]] .. $level setup.tcl]
set block [ord::get_db_block]
if {[info exists ::env(VT_SPEF)]} {
  read_spef $::env(VT_SPEF)
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# UNIT OF A NAME
# The first level of the hierarchy, with array indices dropped; a copy of a
# clock gate takes its gate's. Cells whose names carry no unit, as most of a
# flat netlist's and repair's do, take the unit of their path's end.
proc unit_of {name} {
  if {[regexp {^clone_[0-9]+_(u_[a-z]+|gen_sub)} $name - unit]} {
    return $unit
  }
  regsub -all {\[[0-9]+\]} [lindex [split $name ./] 0] {} unit
  regsub {\$.*$} $unit {} unit
  return $unit
}

# SLVT CELLS
# Each SLVT cell is counted under its unit and under the class of the worst
# setup path through its output, from the start's unit to the end's.
set by_unit [dict create]
set by_class [dict create]
set total 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  if {![string match *_ASAP7_75t_SL [$master getName]]} {
    continue
  }
  incr total
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output "[$inst getName]/[[$iterm getMTerm] getName]"
      break
    }
  }
  set class "no timed path"
  set end_unit ""
  if {$output ne ""} {
    set path [find_timing_paths -through [get_pins $output] -path_delay max]
    if {[llength $path]} {
      set start [unit_of [get_full_name [get_property $path startpoint]]]
      set end_unit [unit_of [get_full_name [get_property $path endpoint]]]
      set class "$start -> $end_unit"
    }
  }
  set unit [unit_of [$inst getName]]
  if {![string match u_* $unit] && ![string match gen_sub* $unit] && $end_unit ne ""} {
    set unit "$end_unit (path end)"
  }
  dict incr by_unit $unit
  dict incr by_class $class
}

set report [open $::env(VT_REPORT) w]
puts $report [format "%s: %d SLVT cells of %d (%.1f%%), fill, taps and decaps left out" $level $total $cells \
  [expr {100.0 * $total / max($cells, 1)}]]
puts $report "\nby unit:"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
  puts $report [format "  %-40s %5d" $unit $count]
}
puts $report "\nby path class (worst setup path through the cell):"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $by_class] {
  puts $report [format "  %-60s %5d" $class $count]
}
close $report
