source [file join [file dirname [info script]] setup.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# SLICE GEOMETRY
set die_box [$block getDieArea]
set core_x0 [microns [[$block getCoreArea] xMin]]
set core_y0 [microns [[$block getCoreArea] yMin]]
set slice_columns {}
set slice_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict set slice_columns [expr {([$box xMin] + [$box xMax]) / 2}] $inst
  dict set slice_rows [$box yMin] $inst
}
set slice_columns [lsort -integer -stride 2 -index 0 $slice_columns]
set slice_rows [lsort -integer -stride 2 -index 0 $slice_rows]
if {[dict size $slice_columns] != 2 || [dict size $slice_rows] != 2} {
  error "expected two columns and two rows of slices"
}

# M6 pin centres of a slice, one list a net
proc supply_pin_centres {inst net} {
  set centres {}
  foreach shape [pin_shapes $inst $net] {
    lassign $shape pin layer left bottom right top
    if {$layer eq "M6"} {
      lappend centres [expr {($bottom + $top) / 2}]
    }
  }
  return [lsort -integer $centres]
}

# STREAM LANES
# The stream wires run on M3 and M5 straight up the columns, so the spine's
# M5 straps keep out of the lanes. The blockages steer the grid and are
# removed before placement. Inside each lane, single-track straps stand on free M5
# tracks as in the slice, VDD and VSS one pin pair apart, every
# lane_strap_every pairs. Each takes the free track on the side away from the
# nearer M3 stream wire, so the single-cut stack below it clears that wire.
set lane_blockages {}
set lane_straps {}
dict for {centre inst} $slice_columns {
  set m3_pins {}
  set m5_pins {}
  foreach shape [pin_shapes $inst ft_*] {
    lassign $shape pin layer left bottom right top
    lappend [string tolower $layer]_pins [expr {($left + $right) / 2}]
  }
  set m3_pins [lsort -integer -unique $m3_pins]
  set m5_pins [lsort -integer -unique $m5_pins]
  set step [um 0.048]
  set pair_step [expr {[lindex $m5_pins 1] - [lindex $m5_pins 0]}]
  set first [lindex $m5_pins 0]
  set side 1
  foreach m3 $m3_pins {
    if {abs($m3 - ($first + $step)) < [um 0.041]} {
      set side -1
    }
  }
  set x0 [expr {min([lindex [concat $m3_pins $m5_pins] 0], $first)}]
  set x1 [expr {max([lindex [concat $m5_pins $m3_pins] end], [lindex $m5_pins end])}]
  set edge [expr {$x0 - [um 1.0]}]
  set pairs {}
  for {set index [expr {$lane_strap_every / 2}]} {$index + 1 < [llength $m5_pins]} {incr index $lane_strap_every} {
    set left [expr {[lindex $m5_pins $index] + $side * $step}]
    lappend pairs $left
    set window_left [expr {$left - [um [expr {$lane_strap_width / 2 + 0.05}]]}]
    set window_right [expr {$left + $pair_step + [um [expr {$lane_strap_width / 2 + 0.05}]]}]
    lappend lane_blockages [odb::dbObstruction_create $block [$tech findLayer M5] \
      $edge 0 $window_left [$die_box yMax]]
    set edge $window_right
  }
  lappend lane_blockages [odb::dbObstruction_create $block [$tech findLayer M5] \
    $edge 0 [expr {$x1 + [um 1.0]}] [$die_box yMax]]
  lappend lane_straps [microns [lindex $pairs 0]] [llength $pairs] [microns $pair_step]
}

# SPINE GRID
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
foreach {left count pair_step} $lane_straps {
  add_pdn_stripe -grid top -layer M5 -width $lane_strap_width -spacing [expr {$pair_step - $lane_strap_width}] \
    -pitch [expr {$pair_step * $lane_strap_every}] -offset [expr {$left - $core_x0}] -number_of_straps $count \
    -starts_with POWER
}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# MESH
# The drop analysis feeds each slice at the midpoints of its M6 pins, so a
# VDD and VSS pair of M7 straps stands on either side of each slice's midline.
set west_centre [microns [lindex [dict keys $slice_columns] 0]]
set pair_offset [expr {fmod($west_centre - ($via_strap_width + $via_strap_spacing) / 2 - $core_x0, $via_strap_pitch)}]
add_pdn_stripe -grid top -layer M7 -width $via_strap_width -spacing $via_strap_spacing \
  -pitch $via_strap_pitch -offset $pair_offset -starts_with POWER -extend_to_boundary

# M8 pairs follow the slices' M6 pin pairs, 5.4 um apart, the VDD strap just
# above its pin and the VSS strap just below, so each stack is short. The two
# rows of slices sit on different phases, so each row has its own set.
set south [lindex [dict values $slice_rows] 0]
set north [lindex [dict values $slice_rows] 1]
set channel_middle [microns [expr {([[$south getBBox] yMax] + [[$north getBBox] yMin]) / 2}]]
set core_y1 [microns [[$block getCoreArea] yMax]]
foreach inst [list $south $north] low [list $core_y0 [expr {$channel_middle + $m8_spacing_min / 2}]] \
    high [list [expr {$channel_middle - $m8_spacing_min / 2}] $core_y1] {
  set vdd_pin [microns [lindex [supply_pin_centres $inst VDD] 0]]
  set vss_pin [microns [lindex [supply_pin_centres $inst VSS] 0]]
  set pin_gap [expr {$vdd_pin - $vss_pin}]
  if {$pin_gap <= 0 || $pin_gap > 1.0} {
    error "[$inst getName]: lowest VSS pin is not just below the lowest VDD pin"
  }
  set lift [expr {ceil(($m8_spacing_min + $m8_width - $pin_gap) / 2 / 0.01) * 0.01}]
  set pair_span [expr {$pin_gap + 2 * $lift}]
  set vss_strap [expr {$vss_pin - $lift}]
  while {$vss_strap - $m8_width / 2 - $m8_pitch >= $low} {
    set vss_strap [expr {$vss_strap - $m8_pitch}]
  }
  while {$vss_strap - $m8_width / 2 < $low} {
    set vss_strap [expr {$vss_strap + $m8_pitch}]
  }
  set count [expr {int(floor(($high - $m8_width / 2 - $pair_span - $vss_strap) / $m8_pitch)) + 1}]
  add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$pair_span - $m8_width}] \
    -pitch $m8_pitch -offset [expr {$vss_strap - $core_y0}] -number_of_straps $count \
    -starts_with GROUND -extend_to_boundary
  puts [format "pdn: %d M8 pairs over %s from %.3f um" $count [$inst getName] $vss_strap]
}

# M9 straps run at a quarter pitch either side of each slice's midline, so
# the bumps over it land on both rails' straps.
set m9_offset [expr {fmod($west_centre - $m9_pitch / 4 - $core_x0, $m9_pitch)}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
define_pdn_grid -macro -name slices -cells $slice_master -voltage_domains CORE -halo $slice_halo
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
foreach obstruction $lane_blockages {
  odb::dbObstruction_destroy $obstruction
}

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# BUMPS
# Bump columns stand over each slice's midline and bump_pitch from it, with
# one more down the middle of the spine. Along a column the two rails
# alternate every half pitch, and neighbouring columns start on opposite
# rails, so each rail has a bump in every bump_pitch square and a row near
# every edge. A pad feeds every M9 strap of its net that lies under it, at
# three points along each.
set die_w [microns [$die_box xMax]]
set die_h [microns [$die_box yMax]]
set middle [expr {$die_w / 2}]
set columns [list $middle]
foreach centre [dict keys $slice_columns] {
  set centre [microns $centre]
  set towards [expr {$centre < $middle ? 1 : -1}]
  for {set step -4} {$step <= 4} {incr step} {
    set x [expr {$centre + $step * $bump_pitch}]
    if {$x - $bump_pad / 2 < 0 || $x + $bump_pad / 2 > $die_w} continue
    if {($x - $middle) * $towards > -0.6 * $bump_pitch} continue
    lappend columns $x
  }
}
set columns [lsort -real $columns]
set row_pitch [expr {$bump_pitch / 2}]
set row_count [expr {int(floor(($die_h - $bump_pad - 4.0) / $row_pitch)) + 1}]
set first_row [expr {($die_h - ($row_count - 1) * $row_pitch) / 2}]

set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net [microns [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]
    }
  }
  dict set straps $net [lsort -real -unique [dict get $straps $net]]
}

set sources {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
set reach [expr {($bump_pad - $m9_width) / 2}]
set along [expr {$bump_pad / 2 - 2}]
for {set column 0} {$column < [llength $columns]} {incr column} {
  set x [lindex $columns $column]
  for {set row 0} {$row < $row_count} {incr row} {
    set y [expr {$first_row + $row * $row_pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set fed 0
    foreach strap [dict get $straps $net] {
      if {abs($strap - $x) > $reach} continue
      foreach offset [list -$along 0 $along] {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
      }
      incr fed
    }
    if {!$fed} {
      error [format "bump at %.3f %.3f has no %s strap under its pad" $x $y $net]
    }
    dict incr bumps $net
  }
}
foreach net {VDD VSS} {
  puts "bumps: $net [dict get $bumps $net] bumps, [expr {[llength [dict get $sources $net]] / 3}] straps fed"
}
puts "bumps: columns [join [lmap x $columns {format %.3f $x}] { }]"

file delete -force $out/pdn
file mkdir $out/pdn
set channel [open $out/pdn/power_sources.toml w]
puts $channel "\[power\]"
dict for {net points} $sources {
  puts $channel "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $channel

write_stage pdn
