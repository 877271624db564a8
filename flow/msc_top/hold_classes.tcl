set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

# HOLD BUFFERS BY PATH CLASS
# Each hold buffer is put in the class of the worst hold path through it at
# either corner, with scan_en free as the flow judges hold.
proc endpoint_kind {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    if {[string match codec* $name]} {
      return stream
    }
    return port
  }
  if {[string match u_slice* $name]} {
    return slice
  }
  if {[string match */SI $name]} {
    return scan
  }
  return register
}

proc path_class {start end} {
  switch -- "$start $end" {
    "stream slice" - "slice stream" { return streams }
    "port register" - "port slice" - "port scan" { return "input ports" }
    "register slice" { return "top to slice" }
    "slice register" { return "slice to top" }
  }
  if {$end eq "scan"} {
    return "shift into SI"
  }
  if {$end in {port stream}} {
    return "to output ports"
  }
  return "top to top"
}

unset_case_analysis [get_ports scan_en]
set counts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} continue
  set worst {}
  foreach corner $corners {
    set ends [find_timing_paths -path_delay min -corner $corner -through [get_pins $name/A] -group_path_count 1]
    if {![llength $ends]} continue
    set end [lindex $ends 0]
    if {$worst eq {} || [$end slack] < [lindex $worst 0]} {
      set worst [list [$end slack] [endpoint_kind [[lindex [$end points] 0] pin]] [endpoint_kind [$end pin]]]
    }
  }
  if {$worst eq {}} {
    set class "no path"
  } else {
    set class [path_class [lindex $worst 1] [lindex $worst 2]]
  }
  dict incr counts $class
}
set total 0
dict for {class count} $counts {
  puts [format "hold buffers: %-16s %6d" $class $count]
  incr total $count
}
puts [format "hold buffers: %-16s %6d" total $total]
