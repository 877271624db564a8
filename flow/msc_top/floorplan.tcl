source [file join [file dirname [info script]] setup.tcl]

# SLICES
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices [$inst getName] $inst
  }
}
set slices [dict create {*}$slices]
if {[lsort [dict keys $slices]] ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  error "expected u_slice0..u_slice3 as blocks, found [dict keys $slices]"
}
set master [[dict get $slices u_slice0] getMaster]
set slice_w [$master getWidth]
set slice_h [$master getHeight]

# Pins of one layer must share one phase, or no shift puts them all on tracks.
# A layer without pins takes phase 0.
proc pin_phase {master layer axis pitch} {
  set phases {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $layer} continue
        if {$axis eq "x"} {
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        dict set phases [expr {$centre % $pitch}] 1
      }
    }
  }
  if {[dict size $phases] == 0} {
    return 0
  }
  if {[dict size $phases] != 1} {
    error "$layer pins of [$master getName] lie on [dict size $phases] grids"
  }
  return [dict keys $phases]
}

set m3_pitch [um 0.036]
set m5_pitch [um 0.048]
set m4_pitch [um 0.048]
set m6_pitch [um 0.064]
set m3_phase [pin_phase $master M3 x $m3_pitch]
set m5_phase [pin_phase $master M5 x $m5_pitch]
set m4_phase [pin_phase $master M4 y $m4_pitch]
set m6_phase [pin_phase $master M6 y $m6_pitch]

# DIE
set slice_w_um [expr {$slice_w / double($dbu)}]
set die_w [expr {int(ceil((2 * $margin_x + 2 * $slice_w_um + $spine_width) / 0.432)) * [um 0.432]}]

# East column in R0, at a multiple of 0.144 um so one track phase serves M3 and M5.
set east_x [expr {(($die_w - [um $margin_x] - $slice_w) / [um 0.144]) * [um 0.144]}]
set m3_offset [expr {($east_x + $m3_phase) % $m3_pitch}]
set m5_offset [expr {($east_x + $m5_phase) % $m5_pitch}]

# West column in MY: search the nearest x whose mirrored stream pins land on the same tracks.
set west_x -1
for {set shift 0} {$shift < [um 0.144]} {incr shift} {
  set x [expr {[um $margin_x] + $shift}]
  if {($x + $slice_w - $m3_phase - $m3_offset) % $m3_pitch == 0 &&
      ($x + $slice_w - $m5_phase - $m5_offset) % $m5_pitch == 0} {
    set west_x $x
    break
  }
}
if {$west_x < 0} {
  error "no x puts the mirrored stream pins of [$master getName] on the M3 and M5 tracks"
}
set spine_x0 [expr {$west_x + $slice_w}]
set spine_x1 $east_x

# Both rows of slices keep the interface pins on the M4 and M6 tracks.
set south_y -1
for {set shift 0} {$shift < [um 0.192]} {incr shift} {
  set y [expr {[um $margin_y] + $shift}]
  if {($y + $m4_phase - [um 0.012]) % $m4_pitch == 0 &&
      ($y + $m6_phase - [um 0.016]) % $m6_pitch == 0} {
    set south_y $y
    break
  }
}
if {$south_y < 0} {
  error "no y puts the interface pins of [$master getName] on the M4 and M6 tracks"
}
set north_y [expr {$south_y + int(ceil(($slice_h + [um $channel_target]) / double([um 0.192]))) * [um 0.192]}]
set die_h [expr {int(ceil(($north_y + $slice_h + [um $margin_y]) / double([um 0.27]))) * [um 0.27]}]
set channel [expr {($north_y - $south_y - $slice_h) / double($dbu)}]
if {$channel > $channel_max} {
  error "channel of $channel um exceeds $channel_max um"
}

set die_w_um [expr {$die_w / double($dbu)}]
set die_h_um [expr {$die_h / double($dbu)}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w_um $die_h_um] \
  -core_area [list $core_inset $core_inset [expr {$die_w_um - $core_inset}] [expr {$die_h_um - $core_inset}]]

# TRACKS
source $platform/openRoad/make_tracks.tcl
foreach {layer offset pitch} [list M3 $m3_offset 0.036 M5 $m5_offset 0.048] {
  odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer $layer]]
  make_tracks $layer -x_offset [expr {$offset / double($dbu)}] -x_pitch $pitch -y_offset 0.012 -y_pitch $pitch
}

# MACROS
set placements [list \
  u_slice0 $west_x $north_y MY \
  u_slice1 $east_x $north_y R0 \
  u_slice2 $west_x $south_y MY \
  u_slice3 $east_x $south_y R0]
foreach {name x y orient} $placements {
  place_macro -macro_name $name -exact -orientation $orient \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set inst [dict get $slices $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    error "$name landed at [$box xMin] [$box yMin], not $x $y"
  }
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# STREAM PIN CHECK
set offsets [dict create M3 $m3_offset M5 $m5_offset]
set pitches [dict create M3 $m3_pitch M5 $m5_pitch]
set misses 0
foreach name [dict keys $slices] {
  foreach shape [pin_shapes [dict get $slices $name] ft_*] {
    lassign $shape pin layer x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    if {![dict exists $offsets $layer] ||
        ($x - [dict get $offsets $layer]) % [dict get $pitches $layer] != 0} {
      puts "off track: $name/$pin on $layer at $x"
      incr misses
    }
  }
}
if {$misses} {
  error "$misses stream pins are off the top's tracks"
}

puts [format "die %.3f x %.3f um, spine %.3f um, channel %.3f um" $die_w_um $die_h_um \
  [expr {($spine_x1 - $spine_x0) / double($dbu)}] $channel]
write_stage floorplan
