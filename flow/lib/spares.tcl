# SPARE CELL GROUPS
# A group is the gate mix of a small metal-only fix, two flops and one tie
# cell that holds every input and both flop clocks low. Groups go on a
# regular grid over the rows, away from macros and their halos, after global
# placement and before legalization.
set spare_mix {
  inv   INVx2_ASAP7_75t_L    2
  nand2 NAND2xp5_ASAP7_75t_L 2
  nor2  NOR2xp33_ASAP7_75t_L 2
  ao22  AO22x1_ASAP7_75t_L   2
  aoi22 AOI22xp5_ASAP7_75t_L 1
  oai22 OAI22xp5_ASAP7_75t_L 1
  xor2  XOR2xp5_ASAP7_75t_L  1
  buf   BUFx4_ASAP7_75t_L    1
  dff   DFFHQNx1_ASAP7_75t_L 2
}
set spare_tie TIELOx1_ASAP7_75t_L

# Macro outlines grown by the halo that the placer keeps free around them.
proc spare_keepouts {halo} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

# Rows by height: the lowest row's y, the row height, and for each row
# index the segments that stand there (rows are cut at the macros).
proc spare_rows {} {
  set rows [[ord::get_db_block] getRows]
  set base [[[lindex $rows 0] getBBox] yMin]
  set height [[[lindex $rows 0] getSite] getHeight]
  foreach row $rows {
    set base [expr {min($base, [[$row getBBox] yMin])}]
  }
  set segments {}
  foreach row $rows {
    set box [$row getBBox]
    dict lappend segments [expr {([$box yMin] - $base) / $height}] [list [$box xMin] [$box xMax] $row]
  }
  return [list $base $height $segments]
}

# The row that holds the whole span x0..x1 at height y, or an empty string.
proc spare_row {rows y x0 x1} {
  lassign $rows base height segments
  if {$y < $base} {
    return ""
  }
  set index [expr {($y - $base) / $height}]
  if {![dict exists $segments $index]} {
    return ""
  }
  foreach segment [dict get $segments $index] {
    lassign $segment left right row
    if {$x0 >= $left && $x1 <= $right} {
      return $row
    }
  }
  return ""
}

proc spare_clear {x0 y0 x1 y1 keepouts} {
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# The clear place for a group nearest to the grid point x y, looked for in
# steps of 1 um up to reach in both directions. A place is clear when two
# whole rows hold the group's span there, away from every keepout. Returns
# the group's middle x and its lower row.
proc spare_spot {rows x y reach half_span keepouts} {
  set step [ord::microns_to_dbu 1]
  set spots {}
  for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy $step} {
    for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step} {
      lappend spots [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
  }
  foreach spot [lsort -integer -index 0 $spots] {
    lassign $spot - dx dy
    set sx [expr {$x + $dx}]
    set x0 [expr {$sx - $half_span}]
    set x1 [expr {$sx + $half_span}]
    set row [spare_row $rows [expr {$y + $dy}] $x0 $x1]
    if {$row eq ""} {
      continue
    }
    set box [$row getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    if {[spare_row $rows [expr {[$box yMin] + $height}] $x0 $x1] eq ""} {
      continue
    }
    if {[spare_clear $x0 [$box yMin] $x1 [expr {[$box yMin] + 2 * $height}] $keepouts]} {
      return [list $sx $row]
    }
  }
  return ""
}

# The placement region whose box holds the point x y, or an empty string.
proc spare_region {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $region
      }
    }
  }
  return ""
}

# A region's members are held in its group where it has one.
proc spare_join {region inst} {
  set groups [$region getGroups]
  if {[llength $groups] > 0} {
    [lindex $groups 0] addInst $inst
  } else {
    $region addInst $inst
  }
}

# place_spares pitch_um halo_um
# Each cell of a regular grid over the core takes one group at the clear place
# nearest to its middle, and none where macros cover it. The cells stand side
# by side over two rows, and detailed placement legalizes them with the rest.
proc place_spares {pitch_um halo_um} {
  global spare_mix spare_tie
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set pitch [ord::microns_to_dbu $pitch_um]
  set keepouts [spare_keepouts [ord::microns_to_dbu $halo_um]]
  set rows [spare_rows]

  set masters {}
  set width 0
  foreach {kind cell count} $spare_mix {
    set master [$db findMaster $cell]
    dict set masters $kind $master
    incr width [expr {$count * [$master getWidth]}]
  }
  set tie_master [$db findMaster $spare_tie]
  incr width [$tie_master getWidth]
  set half_span [expr {($width / 2 + [ord::microns_to_dbu 1]) / 2}]

  set groups 0
  set cells 0
  # The counts are rounded up, so that no band along the core's edge is wider
  # than half a pitch.
  set x_count [expr {int(ceil(double([$core xMax] - [$core xMin]) / $pitch))}]
  set y_count [expr {int(ceil(double([$core yMax] - [$core yMin]) / $pitch))}]
  set x_start [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($x_count - 1) * $pitch) / 2}]
  set y_start [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($y_count - 1) * $pitch) / 2}]
  for {set j 0} {$j < $y_count} {incr j} {
    for {set i 0} {$i < $x_count} {incr i} {
      set x [expr {$x_start + $i * $pitch}]
      set y [expr {$y_start + $j * $pitch}]
      set spot [spare_spot $rows $x $y [expr {$pitch / 2}] $half_span $keepouts]
      if {$spot eq ""} {
        continue
      }
      lassign $spot x row
      set row_box [$row getBBox]
      set height [expr {[$row_box yMax] - [$row_box yMin]}]
      set y0 [$row_box yMin]

      # CELLS OF ONE GROUP
      set name spare_g$groups
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_tie_lo]
      $tie_net setSigType SIGNAL
      [$tie findITerm L] connect $tie_net
      set insts [list $tie]
      foreach {kind cell count} $spare_mix {
        for {set k 0} {$k < $count} {incr k} {
          set inst [odb::dbInst_create $block [dict get $masters $kind] ${name}_${kind}$k]
          # The kit's LEF gives a flop's CLK pin the use CLOCK, not SIGNAL.
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
              $iterm connect $tie_net
            }
          }
          if {$kind ne "dff"} {
            $inst setDoNotTouch 1
          }
          lappend insts $inst
        }
      }
      $tie setDoNotTouch 1
      $tie_net setDoNotTouch 1

      # A group inside a placement region joins it, since the legalizer
      # would otherwise push the group out of the region and away from the
      # registers that it serves.
      set region [spare_region $x [expr {$y0 + $height}]]
      if {$region ne ""} {
        foreach inst $insts {
          spare_join $region $inst
        }
      }

      set site [[$row getSite] getWidth]
      set cursor [expr {$x - $half_span}]
      set cursor [expr {[$row_box xMin] + (($cursor - [$row_box xMin]) / $site) * $site}]
      set line_start $cursor
      set line_y $y0
      foreach inst $insts {
        set inst_width [[$inst getMaster] getWidth]
        if {$cursor + $inst_width > $x + $half_span && $line_y == $y0} {
          set cursor $line_start
          set line_y [expr {$y0 + $height}]
        }
        $inst setLocation $cursor $line_y
        $inst setPlacementStatus PLACED
        incr cursor $inst_width
      }
      # Two grid points beside a macro can find the same clear corner, so each
      # group keeps the next a third of a pitch away.
      set gap [expr {$pitch / 3}]
      lappend keepouts [list [expr {$x - $half_span - $gap}] [expr {$y0 - $gap}] \
        [expr {$x + $half_span + $gap}] [expr {$y0 + 2 * $height + $gap}]]
      incr groups
      incr cells [llength $insts]
    }
  }
  puts "spares: $groups groups, $cells cells on a [format %.1f $pitch_um] um grid"
  return $groups
}

# After legalization the groups stay where they are. Every spare but the
# flops is kept from sizing and buffering from the start. A kept flop would
# stop the tree builder, and with its clock on the tie no stage has a path
# that would change it.
proc fix_spares {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "spares: $count cells fixed"
}
