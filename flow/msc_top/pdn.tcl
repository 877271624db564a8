source [file join [file dirname [info script]] setup.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STREAM LANES
# The stream wires run on M3 and M5 straight up the columns, so the spine's M5 straps keep out of
# the lanes. The blockages steer the grid and are removed before placement.
set lane_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set x0 [[$block getDieArea] xMax]
  set x1 0
  foreach shape [pin_shapes $inst ft_*] {
    lassign $shape pin layer left bottom right top
    set x0 [expr {min($x0, $left)}]
    set x1 [expr {max($x1, $right)}]
  }
  lappend lane_blockages [odb::dbObstruction_create $block [$tech findLayer M5] \
    [expr {$x0 - [um 1.0]}] 0 [expr {$x1 + [um 1.0]}] [[$block getDieArea] yMax]]
}

# SPINE GRID
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# MESH
add_pdn_stripe -grid top -layer M7 -width $via_strap_width -pitch $via_strap_pitch \
  -spacing [expr {$via_strap_pitch / 2 - $via_strap_width}] -offset [expr {$via_strap_pitch / 4}] -extend_to_boundary
set half_pitch [expr {$mesh_pitch / 2}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch \
  -spacing [expr {$half_pitch - $mesh_width}] -offset [expr {$half_pitch / 2}] -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch \
  -spacing [expr {$half_pitch - $mesh_width}] -offset [expr {$half_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
define_pdn_grid -macro -name slices -cells msc_slice -voltage_domains CORE -halo $slice_halo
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
# Each rail has a bump every bump_pitch in x and y, the two rails offset by half
# a pitch both ways. A bump sits on an M9 strap of its net, and the sign-off
# drop analysis is fed at three points along the strap under its pad.
set die_box [$block getDieArea]
set sources {}
foreach net {VDD VSS} shift {0 0.5} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
      lappend straps [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    }
  }
  set straps [lsort -integer -unique $straps]
  set points {}
  set step [expr {round($bump_pitch / $mesh_pitch)}]
  set column [expr {round($shift * $step)}]
  for {} {$column < [llength $straps]} {incr column $step} {
    set x [lindex $straps $column]
    for {set y [expr {($shift + 0.5) * $bump_pitch}]} {$y < [$die_box yMax] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
      foreach offset [list [expr {-$bump_pad / 2 + 2}] 0 [expr {$bump_pad / 2 - 2}]] {
        lappend points [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$y + $offset}]]
      }
    }
  }
  dict set sources $net $points
  puts "bumps: $net [expr {[llength $points] / 3}] bumps on [llength $straps] straps"
}
file delete -force $out/pdn
file mkdir $out/pdn
set channel [open $out/pdn/power_sources.toml w]
puts $channel "\[power\]"
dict for {net points} $sources {
  puts $channel "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $channel

write_stage pdn
