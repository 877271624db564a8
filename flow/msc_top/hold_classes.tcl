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
set example {}
set on_port {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} continue
  set worst {}
  foreach corner $corners {
    set ends [find_timing_paths -path_delay min -corner $corner -through [get_pins $name/A] -group_path_count 1]
    if {![llength $ends]} continue
    set end [lindex $ends 0]
    if {$worst eq {} || [$end slack] < [lindex $worst 0]} {
      set start [[lindex [$end points] 0] pin]
      set worst [list [$end slack] [endpoint_kind $start] [endpoint_kind [$end pin]] \
        [get_full_name $start] [get_full_name [$end pin]] $corner]
    }
  }
  if {$worst eq {}} {
    set class "no path"
  } else {
    set class [path_class [lindex $worst 1] [lindex $worst 2]]
  }
  dict incr counts $class
  foreach pin {A Y} {
    if {[llength [[[$inst findITerm $pin] getNet] getBTerms]]} {
      dict incr on_port $class
      break
    }
  }
  if {$worst ne {} && ![dict exists $example $class]} {
    dict set example $class [format "%s, %s corner: %s to %s, %.1f ps" $name [lindex $worst 5] \
      [lindex $worst 3] [lindex $worst 4] [expr {[lindex $worst 0] * 1e12}]]
  }
}
set total 0
dict for {class count} $counts {
  set port_count [expr {[dict exists $on_port $class] ? [dict get $on_port $class] : 0}]
  puts [format "hold buffers: %-16s %6d, %6d of them on a port's net" $class $count $port_count]
  incr total $count
}
puts [format "hold buffers: %-16s %6d" total $total]
dict for {class text} $example {
  puts "hold buffer example: $class: $text"
}
