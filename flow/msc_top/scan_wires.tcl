set corners slow
source [file join [file dirname [info script]] setup.tcl]
set report [open $::env(SCAN_WIRE_REPORT) w]

# SCAN WIRES
# Delay of each scan wire between a north pin and a far slice, from the pin's
# arrival to the slice's pin or the other way, at the slow corner on the
# routed top's extraction, with the setup slack of its worst path.
# The top's own chains take scan_in[3:0] and scan_out[3:0], and slice i
# the next four bits of each.
proc arrival_at {text name} {
  set time ""
  foreach line [split $text \n] {
    if {[regexp {([0-9.]+) [\^v] (\S+)} $line - at pin] && $pin eq $name} {
      set time $at
    }
  }
  if {$time eq ""} {
    error "scan wires: no arrival at $name"
  }
  return $time
}

puts $report [format "%-22s %-22s %9s %9s" from to "wire ps" "slack ps"]
foreach slice $scan_wire_slices {
  set index [string index $slice end]
  for {set bit 0} {$bit < 4} {incr bit} {
    set port [expr {4 * ($index + 1) + $bit}]
    foreach {from to} [list scan_in\[$port\] $slice/scan_in\[$bit\] $slice/scan_out\[$bit\] scan_out\[$port\]] {
      set from_object [expr {[string match u_* $from] ? [get_pins $from] : [get_ports $from]}]
      set to_object [expr {[string match u_* $to] ? [get_pins $to] : [get_ports $to]}]
      with_output_to_variable text {report_checks -from $from_object -to $to_object -path_delay max -format full -digits 1}
      set slack [get_property [find_timing_paths -from $from_object -to $to_object -path_delay max] slack]
      puts $report [format "%-22s %-22s %9.1f %9.1f" $from $to \
        [expr {[arrival_at $text $to] - [arrival_at $text $from]}] $slack]
    }
  }
}
close $report
