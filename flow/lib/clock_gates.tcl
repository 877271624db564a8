proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc gated_sinks {gate} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc drives_macro {gate} {
  foreach iterm [gated_sinks $gate] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# GATING LEAD
# Behind the tree a gate's clock pin leads its flops by the gate and what the
# tree puts after it. Ideal clocks would time the enables against the flops'
# edge, so until the tree is built the lead is set on the gates' clock pins,
# and their outputs are set back to zero, since a latency on a pin also holds
# for the pins behind it.
proc set_gating_lead {gates lead} {
  set_clock_latency [expr {-$lead}] [get_pins [lmap gate $gates {string cat [$gate getName] /CLK}]]
  set_clock_latency 0 [get_pins [lmap gate $gates {string cat [$gate getName] /GCLK}]]
}

# BANK GATES
# A bank gate drives its group of about 32 flops, so it goes to the middle of
# them. Where most of the flops lie in a region, the gate joins it and is
# legalized inside.
proc place_bank_gates {gates} {
  set banks {}
  foreach gate $gates {
    if {[drives_macro $gate]} {
      continue
    }
    set sinks [gated_sinks $gate]
    set xs {}
    set ys {}
    set votes {}
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      set group [[$iterm getInst] getGroup]
      if {$group ne "NULL"} {
        dict incr votes $group
      }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$gate getLocation] old_x old_y
    set master [$gate getMaster]
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED

    set region none
    if {[$gate getGroup] ne "NULL"} {
      set region [[$gate getGroup] getName]
    } elseif {[$gate getRegion] ne "NULL"} {
      set region [[$gate getRegion] getName]
    } elseif {[dict size $votes]} {
      lassign [lsort -stride 2 -index 1 -integer -decreasing $votes] group count
      if {2 * $count > [llength $sinks]} {
        $group addInst $gate
        set region [$group getName]
      }
    }

    set bank [regsub {\.gen_group\\?\[\d+\\?\]\.u_gate\.u_icg$} [$gate getName] {}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set moved [expr {abs($x - $old_x) + abs($y - $old_y)}]
    if {![dict exists $banks $bank]} {
      dict set banks $bank [list 0 0 0 $region]
    }
    lassign [dict get $banks $bank] count widest farthest
    dict set banks $bank [list [incr count] [expr {max($widest, $span)}] [expr {max($farthest, $moved)}] $region]
  }
  dict for {bank figures} $banks {
    lassign $figures count widest farthest region
    puts [format "gates %s: %d, widest group %.1f um, moved up to %.1f um, region %s" $bank $count \
      [ord::dbu_to_microns $widest] [ord::dbu_to_microns $farthest] $region]
  }
}
