# TRACKS
proc make_slice_tracks {} {
  global track
  make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
  }
  set track {
    M3 {0.018 0.036 0.009 0.036}
    M4 {0.018 0.036 0.012 0.048}
    M5 {0.024 0.048 0.012 0.048}
    M6 {0.024 0.048 0.016 0.064}
  }
  dict for {layer grid} $track {
    lassign $grid x_offset x_pitch y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
  }
}

# MACROS
proc macros_by_index {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set index [lindex [regexp -all -inline {\d+} [$inst getName]] end]
      lappend found [list $index $inst]
    }
  }
  set found [lsort -integer -index 0 $found]
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $found $index 0] ne $index} {
      error "expected $master_name instances 0 to [expr {$count - 1}], found [lmap pair $found {lindex $pair 0}]"
    }
  }
  return [lmap pair $found {lindex $pair 1}]
}

# PINS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

# A link's valid and ready sit in the middle of its data pins, because each
# of them switches the enables of the whole register bank behind the pins.
proc link_pins {data controls} {
  set bits [port_names $data]
  set half [expr {[llength $bits] / 2}]
  return [concat [lrange $bits 0 [expr {$half - 1}]] [port_names $controls] [lrange $bits $half end]]
}

proc place_west_pins {names first_y step} {
  global track pin_size
  set y $first_y
  set count 0
  foreach name $names {
    set layer [lindex {M4 M6} [expr {$count % 2}]]
    lassign [dict get $track $layer] - - offset pitch
    set snapped [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list 0.1 $snapped] -pin_size [dict get $pin_size $layer]
    set y [expr {$y - $step}]
    incr count
  }
}
