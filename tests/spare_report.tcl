set level $::env(SPARE_LEVEL)
set platform $::env(PLATFORM_DIR)
set report [open $::env(SPARE_REPORT) w]
set srams {fakeram7_64x256 fakeram7_64x21}   ;# data, then tag
if {[info exists ::env(CHECK_SRAMS)]} {
  set srams $::env(CHECK_SRAMS)
}
set faults {}

proc fault {message} {
  lappend ::faults $message
}

proc say {text} {
  puts $::report $text
}

# GROUP CONTENTS
# Cell types without their threshold suffix, so that a group is judged by the
# gates that an ECO can take from it.
set group_mix {
  INVx2    2
  NAND2xp5 2
  NOR2xp33 2
  AO22x1   2
  AOI22xp5 1
  OAI22xp5 1
  XOR2xp5  1
  BUFx4    1
  DFFHQNx1 2
  TIELOx1  1
}
set group_cells [tcl::mathop::+ {*}[dict values $group_mix]]

# A group within about 20 um of every standard cell, centre to centre.
set distance_max 20.0

# A group is laid out over two rows about 4 um long. Cells spread wider than
# this have been pulled apart by legalization, and the group's centre then
# stands for no place where its gates are.
set spread_max 10.0

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "msc_slice"} {
  foreach macro $srams {
    read_lef $platform/lef/$macro.lef
  }
} else {
  read_lef $::env(SPARE_SLICE_LEF)
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc cell_type {inst} {
  return [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $::dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $::dbu)}]]
}

# SPARES BY GROUP
set groups [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_g(\d+)_[a-z0-9]+$} $name - index]} {
    fault "$name is named outside the spare_gN_KIND pattern"
    continue
  }
  dict lappend groups $index $inst
  dict incr masters [[$inst getMaster] getName]
}
if {![dict size $groups]} {
  fault "the layout has no spare cells"
}
set indices [lsort -integer [dict keys $groups]]
for {set index 0} {[llength $indices] && $index <= [lindex $indices end]} {incr index} {
  if {![dict exists $groups $index]} {
    fault "spare_g$index is missing"
  }
}

# An input of a spare is on its group's tie, and no spare output or tie has
# a load outside the spares.
proc check_group {index insts} {
  set name spare_g$index
  set counts [dict create]
  foreach inst $insts {
    dict incr counts [cell_type $inst]
  }
  dict for {type count} $::group_mix {
    set found [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
    if {$found != $count} {
      fault "$name has $found $type, not $count"
    }
  }
  dict for {type found} $counts {
    if {![dict exists $::group_mix $type]} {
      fault "$name has $found $type, which is not in the group mix"
    }
  }

  set tie [$::block findNet ${name}_tie_lo]
  if {$tie eq "NULL"} {
    fault "$name has no tie net ${name}_tie_lo"
  } else {
    set drivers {}
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[$iterm getInst] getName]
      }
    }
    if {$drivers ne [list ${name}_tie]} {
      fault "${name}_tie_lo is driven by '$drivers', not by ${name}_tie"
    }
  }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set net [$iterm getNet]
      set pin [$inst getName]/[$mterm getName]
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL"} {
          fault "$pin is open, not on ${name}_tie_lo"
        } elseif {[$net getName] ne "${name}_tie_lo"} {
          fault "$pin is on [$net getName], not on ${name}_tie_lo"
        }
        continue
      }
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![string match spare_* [[$load getInst] getName]]} {
          fault "$pin is read by [[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
      foreach bterm [$net getBTerms] {
        fault "$pin is read by the port [$bterm getName]"
      }
    }
  }
}

set places {}
foreach index $indices {
  set insts [dict get $groups $index]
  check_group $index $insts
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set width [expr {($x1 - $x0) / double($dbu)}]
  set height [expr {($y1 - $y0) / double($dbu)}]
  if {max($width, $height) > $spread_max} {
    fault [format "spare_g%d is spread over %.1f x %.1f um, more than %.1f um" $index $width $height $spread_max]
  }
  lappend places [list $index [expr {($x0 + $x1) / (2.0 * $dbu)}] [expr {($y0 + $y1) / (2.0 * $dbu)}] \
    [llength $insts] $width $height]
}

# Nearest groups to a point, as {distance index} pairs, nearest first.
proc nearest_groups {x y count} {
  set found {}
  foreach place $::places {
    lassign $place index gx gy
    lappend found [list [expr {hypot($x - $gx, $y - $gy)}] $index]
  }
  return [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]]
}

proc nearest_group {x y} {
  set best Inf
  set best_index ""
  foreach place $::places {
    set distance [expr {hypot($x - [lindex $place 1], $y - [lindex $place 2])}]
    if {$distance < $best} {
      set best $distance
      set best_index [lindex $place 0]
    }
  }
  return [list $best $best_index]
}

# STANDARD CELLS
# Every placed cell but macros, fill, decaps, taps and the spares themselves.
set standard {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  if {[string match spare_* [$inst getName]] || [string match DECAP* [$master getName]]} continue
  lappend standard $inst
}

set distance [dict create]
set worst [list -1 "" ""]
if {[llength $places]} {
  foreach inst $standard {
    lassign [centre $inst] x y
    set near [nearest_group $x $y]
    dict set distance $inst $near
    if {[lindex $near 0] > [lindex $worst 0]} {
      set worst [list [lindex $near 0] $inst [lindex $near 1]]
    }
  }
}

# UNITS
# A unit's registers and clock gates carry its instance name, and the
# router's gate copies carry it after clone_N_. Synthesis leaves the logic
# between registers unnamed, so each such cell joins the unit that reaches it
# first, breadth first through logic cells in both directions, never through
# a register, a clock pin or a scan enable pin.
proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

set unit_of [dict create]
set unit_names {}
foreach inst $standard {
  if {[regexp {^(u_[a-z0-9_]+)\.} [$inst getName] - unit]} {
    dict set unit_of $inst $unit
    if {$unit ni $unit_names} {
      lappend unit_names $unit
    }
  }
}
set unit_names [lsort $unit_names]
foreach inst $standard {
  if {[dict exists $unit_of $inst] || ![string match clone_* [$inst getName]]} continue
  foreach unit $unit_names {
    if {[regexp "^clone_\\d+_${unit}_" [$inst getName]]} {
      dict set unit_of $inst $unit
      break
    }
  }
}
set named [dict size $unit_of]

set in_scope [dict create]
foreach inst $standard {
  dict set in_scope $inst 1
}
set expanded [dict create]
set frontier [dict keys $unit_of]
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "SE"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $expanded $net]} continue
      dict set expanded $net 1
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $unit_of $neighbour] || ![dict exists $in_scope $neighbour]} continue
        if {[[$other getMTerm] getSigType] ne "SIGNAL" || [is_register $neighbour]} continue
        dict set unit_of $neighbour $unit
        lappend next $neighbour
      }
    }
  }
  set frontier $next
}

# REPORT
say "$level: spare cells of $::env(SPARE_DEF)"
say ""
say "By type"
say [format "  %-24s %7s" master cells]
set total 0
foreach master [lsort [dict keys $masters]] {
  say [format "  %-24s %7d" $master [dict get $masters $master]]
  incr total [dict get $masters $master]
}
say [format "  %-24s %7d in %d groups" total $total [llength $places]]
set other_vt [lsearch -all -inline -not [lsort [dict keys $masters]] *_ASAP7_75t_L]
if {[llength $other_vt]} {
  say "  The groups are planned in LVT, and these masters of the layout are not: [join $other_vt {, }]"
}
say ""
say "By group (place is the centre of the group's cells, um)"
say [format "  %-12s %9s %9s %6s %12s" group x y cells "width x height"]
foreach place $places {
  lassign $place index x y count width height
  say [format "  %-12s %9.2f %9.2f %6d %5.2f x %5.2f" spare_g$index $x $y $count $width $height]
}
say ""
say "Units (distances from cell centres to group centres, um)"
say "  A unit's cells are its named registers and clock gates and the unnamed"
say "  logic that joins them first through the netlist. The centroid is that of"
say "  the unit's cells, the four groups nearest it are listed, and the worst"
say "  distance is that of the unit's cell farthest from its own nearest group."
say [format "  %-16s %6s %6s %17s  %-52s %8s  %s" unit named cells centroid "nearest groups to the centroid" worst "worst cell"]
set units [dict create]
dict for {inst unit} $unit_of {
  dict lappend units $unit $inst
}
foreach unit $unit_names {
  set insts [dict get $units $unit]
  set count_named 0
  set sum_x 0.0
  set sum_y 0.0
  set unit_worst [list -1 ""]
  foreach inst $insts {
    if {[regexp "^(${unit}\\.|clone_\\d+_${unit}_)" [$inst getName]]} {
      incr count_named
    }
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {[dict exists $distance $inst] && [lindex [dict get $distance $inst] 0] > [lindex $unit_worst 0]} {
      set unit_worst [list [lindex [dict get $distance $inst] 0] [$inst getName]]
    }
  }
  set cx [expr {$sum_x / [llength $insts]}]
  set cy [expr {$sum_y / [llength $insts]}]
  set near [join [lmap pair [nearest_groups $cx $cy 4] {format "g%d %.1f" [lindex $pair 1] [lindex $pair 0]}] ", "]
  say [format "  %-16s %6d %6d (%7.2f, %7.2f)  %-52s %8.1f  %s" $unit $count_named [llength $insts] $cx $cy $near {*}$unit_worst]
}
say [format "  %d standard cells, %d in units (%d by name), %d outside every unit" \
  [llength $standard] [dict size $unit_of] $named [expr {[llength $standard] - [dict size $unit_of]}]]
say ""

lassign $worst worst_distance worst_inst worst_index
if {$worst_inst ne ""} {
  lassign [centre $worst_inst] x y
  say [format "Worst distance from a standard cell to its nearest group: %.1f um, %s at (%.2f, %.2f) to spare_g%s (bar %.1f um)" \
    $worst_distance [$worst_inst getName] $x $y $worst_index $distance_max]
  set far {}
  dict for {inst near} $distance {
    if {[lindex $near 0] > $distance_max} {
      lappend far [list [lindex $near 0] $inst [lindex $near 1]]
    }
  }
  if {[llength $far]} {
    say [format "  %d standard cells lie farther than %.1f um from every group, the farthest:" [llength $far] $distance_max]
    foreach entry [lrange [lsort -real -decreasing -index 0 $far] 0 9] {
      lassign $entry farthest inst index
      lassign [centre $inst] x y
      say [format "  %8.1f um  %-48s (%7.2f, %7.2f) to spare_g%s" $farthest [$inst getName] $x $y $index]
    }
  }
  if {$worst_distance > $distance_max} {
    fault [format "%s is %.1f um from its nearest group spare_g%s, over %.1f um" \
      [$worst_inst getName] $worst_distance $worst_index $distance_max]
  }
} else {
  fault "no distance from a standard cell to a group was measured"
}

# RESULT
if {[llength $faults]} {
  say ""
  say "Faults"
  foreach message $faults {
    say "  $message"
  }
  set line "SPARES FAIL: $level: [llength $faults] faults, [lindex $faults 0]"
} else {
  set line [format "SPARES PASS: %s: %d groups of %d cells, %d spares, worst distance %.1f um against %.1f um" \
    $level [llength $places] $group_cells $total $worst_distance $distance_max]
}
say $line
close $report
puts $line
exit [expr {[llength $faults] > 0}]
