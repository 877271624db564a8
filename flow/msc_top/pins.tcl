source [file join [file dirname [info script]] setup.tcl]

# SPINE ENDS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set slice([$inst getName]) $inst
  }
}
set spine_x0 [[$slice(u_slice0) getBBox] xMax]
set spine_x1 [[$slice(u_slice1) getBBox] xMin]
set die_top [[$block getDieArea] yMax]
set edge_guard [um 1.0]

proc ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Every other track of each pin layer, merged in x, so neighbours on one layer stay two tracks apart.
proc pin_slots {x0 x1} {
  set slots {}
  foreach layer $::pin_layers {
    set count 0
    foreach x [[$::block findTrackGrid [$::tech findLayer $layer]] getGridX] {
      if {$x < $x0 || $x > $x1} continue
      if {[incr count] % $::pin_pitch_tracks == 0} {
        lappend slots [list $x $layer]
      }
    }
  }
  return [lsort -integer -index 0 $slots]
}

proc place_port {name layer x edge} {
  set width [expr {[[$::tech findLayer $layer] getWidth] / double($::dbu)}]
  if {$edge eq "north"} {
    set y [expr {$::die_top / double($::dbu) - $::pin_length / 2}]
  } else {
    set y [expr {$::pin_length / 2}]
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($::dbu)}] $y] \
    -pin_size [list $width $::pin_length]
  dict set ::segment $name [list $edge $::segment_x0 $::segment_x1]
}

# Pins are spread evenly over the slots of their segment, in list order from west to east.
proc place_row {names edge x0 x1} {
  set ::segment_x0 $x0
  set ::segment_x1 $x1
  set slots [pin_slots [expr {$x0 + $::edge_guard}] [expr {$x1 - $::edge_guard}]]
  set count [llength $names]
  if {$count > [llength $slots]} {
    error "$count pins need more than the [llength $slots] slots on the $edge edge"
  }
  puts [format "%s edge %.1f..%.1f um: %d pins in %d slots" $edge \
    [expr {$x0 / double($::dbu)}] [expr {$x1 / double($::dbu)}] $count [llength $slots]]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]] x layer
    place_port [lindex $names $index] $layer $x $edge
  }
}

# NORTH END: NOC, CLOCK, RESET
set north {}
foreach port {0 2} {
  lappend north {*}[ports noc${port}_req_*] {*}[ports noc${port}_rsp_*]
}
lappend north clk rst_n
foreach port {3 1} {
  lappend north {*}[ports noc${port}_req_*] {*}[ports noc${port}_rsp_*]
}
place_row $north north $spine_x0 $spine_x1

# SOUTH END: DRAM CHANNELS
set south {}
foreach port {2 0 1 3} {
  foreach link {cmd wb fill} {
    lappend south {*}[ports dram${port}_${link}_*]
  }
}
place_row $south south $spine_x0 $spine_x1

# SCAN
# The east column's chains (bits 8 to 11 and 16 to 19) come out east of the
# spine, the top's and the west column's west of it.
set scan_west scan_en
set scan_east {}
foreach port {scan_in scan_out} {
  for {set bit 0} {$bit < [llength [ports ${port}*]]} {incr bit} {
    if {($bit >= 8 && $bit < 12) || $bit >= 16} {
      lappend scan_east "$port\[$bit\]"
    } else {
      lappend scan_west "$port\[$bit\]"
    }
  }
}
place_row $scan_west north [expr {$spine_x0 - [um $scan_segment]}] $spine_x0
place_row $scan_east north $spine_x1 [expr {$spine_x1 + [um $scan_segment]}]

# CODEC STREAMS
# Each stream port sits on the track and layer of the slice pin that it feeds, so the lane runs straight.
foreach {stream inst side edge} {
  codec_rd_in  u_slice0 ft_in  north
  codec_rd_out u_slice2 ft_out south
  codec_wr_in  u_slice1 ft_in  north
  codec_wr_out u_slice3 ft_out south
} {
  set box [$slice($inst) getBBox]
  set ::segment_x0 [$box xMin]
  set ::segment_x1 [$box xMax]
  foreach shape [pin_shapes $slice($inst) ${side}_*] {
    lassign $shape pin layer x0 y0 x1 y1
    set name [string map [list $side $stream] $pin]
    place_port $name $layer [expr {($x0 + $x1) / 2}] $edge
  }
}

# PIN CHECK
set tracks {}
foreach layer $pin_layers {
  foreach x [[$block findTrackGrid [$tech findLayer $layer]] getGridX] {
    dict set tracks $layer $x 1
  }
}
set faults 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || ![dict exists $segment $name]} {
    puts "pin fault: $name is not placed by this script"
    incr faults
    continue
  }
  lassign [dict get $segment $name] edge x0 x1
  foreach box [[lindex $pins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set on_edge [expr {$edge eq "north" ? [$box yMax] == $die_top : [$box yMin] == 0}]
    if {![dict exists $tracks $layer $x] || !$on_edge || $x < $x0 || $x > $x1} {
      puts "pin fault: $name on $layer at $x, $edge segment $x0..$x1"
      incr faults
    }
  }
}
if {$faults} {
  error "$faults pins are off their track, edge or segment"
}

write_stage pins
