set level $::env(CHECK_LEVEL)
set platform $::env(PLATFORM_DIR)
set root [file normalize [file join [file dirname [info script]] ..]]
set srams {fakeram7_64x256 fakeram7_64x21}   ;# data, then tag
if {[info exists ::env(CHECK_SRAMS)]} {
  set srams $::env(CHECK_SRAMS)
}
set passed 0
set failed 0

proc check {ok message} {
  if {$ok} {
    incr ::passed
  } else {
    incr ::failed
    puts "FAIL $::level: $message"
  }
}

# PLANNED FIGURES
# The slice flow keeps its settings in its stage scripts, so they are read
# from there. A derivative's own scripts and settings come first.
set slice_flows [list [file join $root flow msc_slice]]
if {[info exists ::env(CHECK_SLICE_FLOW)]} {
  set slice_flows [concat [lmap folder $::env(CHECK_SLICE_FLOW) {file normalize $folder}] $slice_flows]
}
proc slice_setting {pattern} {
  foreach file [concat {*}[lmap folder $::slice_flows {lsort [glob -nocomplain [file join $folder *.tcl]]}]] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regexp -- $pattern $text - value]} {
      return $value
    }
  }
  error "no slice flow script matches '$pattern'"
}

# Data SRAM columns west to east, as count and orientation; the rules left
# empty here are the derivative's, which its plan file sets.
set plan [dict create \
  slice_utilization_min 0.46 \
  slice_utilization_max 0.62 \
  slice_chains 4 \
  slice_top_layer M6 \
  top_chains 4 \
  top_top_layer M7 \
  channel_max 12.0 \
  data_columns {4 MY 4 R0} \
  tag_stacks {} \
  tag_block_height_max {} \
  tag_centre_tolerance {} \
  stream_column {} \
  scan_pins_north 0 \
  top_size {} \
  top_size_tolerance 0.05]
if {[info exists ::env(CHECK_PLAN)] && $::env(CHECK_PLAN) ne ""} {
  source $::env(CHECK_PLAN)
}
source [file join $root flow msc_top settings.tcl]
if {[info exists ::env(CHECK_TOP_SETTINGS)] && $::env(CHECK_TOP_SETTINGS) ne ""} {
  source $::env(CHECK_TOP_SETTINGS)
}
set slice_halo_setting [slice_setting {-halo_width_x\s+([0-9.]+)}]
set slice_layers_setting [slice_setting {set_routing_layers -signal\s+(\S+)}]

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "slice"} {
  foreach macro $srams {
    read_lef $platform/lef/$macro.lef
  }
} else {
  read_lef $::env(TOP_SLICE_LEF)
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc on_track {layer x} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  if {$grid eq "NULL"} {
    return 0
  }
  return [expr {[lsearch -exact -integer [$grid getGridX] $x] >= 0}]
}

proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

proc pin_box {bterm} {
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  if {[llength $boxes] != 1} {
    return {}
  }
  set box [lindex $boxes 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION
proc utilization {} {
  set used 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core $::core
  return [expr {$used / (double([$core dx]) * [$core dy])}]
}

# KEEP-OUTS
proc keepout_faults {halo} {
  set faults 0
  foreach macro $::macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst $::cells {
      set cell [$inst getBBox]
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        incr faults
        if {$faults <= 5} {
          puts "  [$inst getName] inside the keep-out of [$macro getName]"
        }
      }
    }
  }
  return $faults
}

# SCAN CHAINS
# A chain runs from scan_in[k] through buffers and inverters to the SI pin of
# each scan flop in turn, and from the last flop to scan_out[k].
proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# A spare flop has its clock pin on a tie cell, so it is neither a clock sink
# nor a scan flop.
proc clock_tied {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return 0
    }
    set drivers {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [$other getInst]
      }
    }
    return [expr {[llength $drivers] == 1 && [string match TIE* [[[lindex $drivers 0] getMaster] getName]]}]
  }
  return 0
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc chain_next {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[is_repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  return $found
}

# Instances and ports that a net reaches through buffers and inverters
proc reached {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        } else {
          lappend found [$inst getName]
        }
      }
    }
    set nets $further
  }
  return $found
}

proc trace_chains {count} {
  set on_chain {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set bterm [$::block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      check 0 "scan_in\[$chain\] is missing or unconnected"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    while {1} {
      set next [chain_next $net]
      if {[llength $next] != 1} {
        check 0 "chain $chain forks or stops after $length flops ([llength $next] successors)"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {[dict exists $on_chain [$object getName]]} {
        check 0 "chain $chain meets [$object getName] a second time"
        break
      }
      dict set on_chain [$object getName] $chain
      incr length
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        check 0 "chain $chain stops at [$object getName], whose QN is open"
        break
      }
    }
    check [expr {$end eq "scan_out\[$chain\]"}] "chain $chain ends at '$end', not scan_out\[$chain\]"
    puts "  chain $chain: $length flops"
  }
  set missing 0
  set spares 0
  foreach inst $::cells {
    if {![is_flop $inst] || [dict exists $on_chain [$inst getName]]} continue
    set spare [string match spare_* [$inst getName]]
    if {$spare && [clock_tied $inst]} {
      incr spares
      continue
    }
    incr missing
    if {$missing <= 5} {
      puts "  [$inst getName] is on no chain[expr {$spare ? ", and its clock is not on a tie" : ""}]"
    }
  }
  puts "  $spares spare flops with tied clocks left off the chains"
  check [expr {$missing == 0}] "$missing flops are on no chain"
}

# SUPPLY PINS
# Cells added after the grid (scan flops, buffers) need global_connect again.
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supply
      if {$open_supply <= 5} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
check [expr {$open_supply == 0}] "$open_supply supply pins are on no supply net"

if {$level eq "slice"} {
  # SLICE UTILIZATION AND KEEP-OUTS
  set used [utilization]
  puts [format "slice: utilization %.1f %%" [expr {100 * $used}]]
  check [expr {$used >= [dict get $plan slice_utilization_min] && $used <= [dict get $plan slice_utilization_max]}] \
    [format "utilization %.1f %% outside %.0f..%.0f %%" [expr {100 * $used}] \
      [expr {100 * [dict get $plan slice_utilization_min]}] [expr {100 * [dict get $plan slice_utilization_max]}]]
  check [expr {[keepout_faults [um $slice_halo_setting]] == 0}] "cells inside the $slice_halo_setting um macro keep-outs"

  # SLICE MACRO COLUMNS
  # The macros of one master that share an x form a column. Columns run west
  # to east, each with its planned count and orientation.
  proc macro_columns {master} {
    set found [dict create]
    foreach macro $::macros {
      if {[[$macro getMaster] getName] eq $master} {
        dict lappend found [[$macro getBBox] xMin] $macro
      }
    }
    return [lmap x [lsort -integer [dict keys $found]] {dict get $found $x}]
  }

  proc check_columns {what columns planned} {
    set counts [lmap column $columns {llength $column}]
    set planned_counts [lmap {count orientation} $planned {set count}]
    check [expr {$counts eq $planned_counts}] "$what stand [join $counts {, }] to a column, not [join $planned_counts {, }]"
    foreach column $columns {count orientation} $planned name {A B C D E F G H} {
      foreach macro $column {
        check [expr {[$macro getOrient] eq $orientation}] \
          "[$macro getName] is [$macro getOrient], column $name wants [expr {$orientation eq "" ? "no macro" : $orientation}]"
      }
    }
  }

  set data_columns [macro_columns [lindex $srams 0]]
  check_columns "data SRAMs" $data_columns [dict get $plan data_columns]

  # TAG BLOCK
  # The derivative's tags stand in mirrored stacks between the interface band
  # and column A, centred on the middle of the spine edge.
  if {[llength [dict get $plan tag_stacks]]} {
    set tag_columns [macro_columns [lindex $srams 1]]
    check_columns "tag SRAMs" $tag_columns [dict get $plan tag_stacks]
    set tags [concat {*}$tag_columns]
    set y0 [tcl::mathfunc::min {*}[lmap macro $tags {[$macro getBBox] yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap macro $tags {[$macro getBBox] yMax}]]
    set x1 [tcl::mathfunc::max {*}[lmap macro $tags {[$macro getBBox] xMax}]]
    set block_height [expr {($y1 - $y0) / double($dbu)}]
    set offset [expr {(($y0 + $y1) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0) / $dbu}]
    puts [format "slice: tag block %.1f um high, centre %+.1f um from the middle of the spine edge" $block_height $offset]
    check [expr {$block_height <= [dict get $plan tag_block_height_max]}] \
      [format "tag block is %.1f um high, more than %.1f um" $block_height [dict get $plan tag_block_height_max]]
    check [expr {abs($offset) <= [dict get $plan tag_centre_tolerance]}] \
      [format "tag block centre is %+.1f um from the middle of the spine edge" $offset]
    set column_a_x [tcl::mathfunc::min {*}[lmap macro [lindex $data_columns 0] {[$macro getBBox] xMin}]]
    check [expr {$x1 < $column_a_x}] "tag block reaches past the west edge of column A"
  }

  # SLICE PINS
  set width [$die dx]
  set height [$die dy]
  set stream_x {}
  set scan_y {}
  set other_spine_y {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set shape [pin_box $bterm]
    if {$shape eq ""} {
      check 0 "$name has no single pin shape"
      continue
    }
    lassign $shape layer x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {[regexp {^ft_(in|out)_(.*)$} $name - side bit]} {
      set edge_ok [expr {$side eq "in" ? $y1 == [$die yMax] : $y0 == [$die yMin]}]
      check $edge_ok "$name is not on the [expr {$side eq "in" ? "north" : "south"} ] edge"
      check [expr {$layer in {M3 M5}}] "$name is on $layer, not M3 or M5"
      check [expr {[on_track $layer $x] && [on_track $layer [expr {$width - $x}]]}] \
        "$name at x $x is off the $layer tracks in R0 or after MY"
      dict lappend stream_x $bit $x
    } else {
      check [expr {$x0 == [$die xMin]}] "$name is not on the spine (west) edge"
      check [expr {$layer in {M4 M6}}] "$name is on $layer, not M4 or M6"
      if {[string match scan_* $name]} {
        lappend scan_y $y
      } else {
        lappend other_spine_y $y
      }
      if {[string match noc_* $name]} {
        check [expr {$y > $height / 2}] "$name is not in the north half"
      } elseif {[string match dram_* $name]} {
        check [expr {$y < $height / 2}] "$name is not in the south half"
      }
    }
    check [expr {[layer_number $layer] <= [layer_number [dict get $plan slice_top_layer]]}] "$name is above [dict get $plan slice_top_layer]"
  }
  dict for {bit xs} $stream_x {
    check [expr {[llength $xs] == 2 && [lindex $xs 0] == [lindex $xs 1]}] "stream bit $bit is not lined up north to south"
  }

  # DERIVATIVE PINS
  # The stream crosses the macro field over one data column, and the scan
  # pins stand north of every other spine pin.
  set stream_column [dict get $plan stream_column]
  if {$stream_column ne ""} {
    set column [lindex $data_columns $stream_column]
    set x0 [tcl::mathfunc::min {*}[lmap macro $column {[$macro getBBox] xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap macro $column {[$macro getBBox] xMax}]]
    set outside 0
    foreach x [concat {*}[dict values $stream_x]] {
      if {$x < $x0 || $x > $x1} {
        incr outside
      }
    }
    check [expr {$outside == 0}] "$outside stream pins are not over data column [string index ABCDEFGH $stream_column]"
  }
  if {[dict get $plan scan_pins_north]} {
    set lowest [tcl::mathfunc::min {*}$scan_y]
    set highest_other [tcl::mathfunc::max {*}$other_spine_y]
    puts [format "slice: scan pins from %.1f um up, other spine pins up to %.1f um" \
      [expr {$lowest / double($dbu)}] [expr {$highest_other / double($dbu)}]]
    check [expr {$lowest > $highest_other}] "scan pins are not at the north end of the spine edge"
  }

  # SLICE LAYERS AND SCAN
  set slice_top [lindex [split $slice_layers_setting -] end]
  check [expr {$slice_top eq [dict get $plan slice_top_layer]}] "slice signals route to $slice_top, not [dict get $plan slice_top_layer]"
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [$sbox getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          check [expr {[$layer getRoutingLevel] <= [layer_number M6]}] "[$net getName] has a wire on [$layer getName]"
        }
      }
    }
  }
  trace_chains [dict get $plan slice_chains]
} else {
  # TOP SLICES
  foreach macro $macros {
    set slice([$macro getName]) $macro
  }
  check [expr {[lsort [array names slice]] eq {u_slice0 u_slice1 u_slice2 u_slice3}}] "slices are [lsort [array names slice]]"
  foreach {name orient column row} {u_slice0 MY west north u_slice1 R0 east north u_slice2 MY west south u_slice3 R0 east south} {
    check [expr {[$slice($name) getOrient] eq $orient}] "$name is [$slice($name) getOrient], not $orient"
  }
  check [expr {[[$slice(u_slice0) getBBox] xMax] < [[$slice(u_slice1) getBBox] xMin]}] "u_slice0 is not west of u_slice1"
  check [expr {[[$slice(u_slice2) getBBox] yMax] < [[$slice(u_slice0) getBBox] yMin]}] "u_slice2 is not south of u_slice0"

  # TOP OUTLINE
  if {[llength [dict get $plan top_size]]} {
    lassign [dict get $plan top_size] width_target height_target
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set tolerance [dict get $plan top_size_tolerance]
    puts [format "top: %.2f x %.2f um" $width $height]
    check [expr {abs($width / $width_target - 1) <= $tolerance && abs($height / $height_target - 1) <= $tolerance}] \
      [format "top is %.1f x %.1f um, not within %.0f %% of %.0f x %.0f um" $width $height [expr {100 * $tolerance}] \
        $width_target $height_target]
  }

  # TOP CHANNELS AND KEEP-OUTS
  foreach {north south} {u_slice0 u_slice2 u_slice1 u_slice3} {
    set gap [expr {([[$slice($north) getBBox] yMin] - [[$slice($south) getBBox] yMax]) / double($dbu)}]
    puts [format "top: channel %s to %s %.3f um" $north $south $gap]
    check [expr {$gap >= 0 && $gap <= [dict get $plan channel_max]}] "channel between $north and $south is $gap um"
  }
  check [expr {[keepout_faults [um $slice_halo]] == 0}] "cells inside the $slice_halo um slice keep-outs"

  # TOP UTILIZATION
  # The top's own cells fill the spine and margins, so utilization is counted over the core less the slices.
  # Fill, which a routed top has, is left out as in the slice.
  set used 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set free [expr {double([$core dx]) * [$core dy]}]
  foreach macro $macros {
    set box [$macro getBBox]
    set free [expr {$free - double([$box getDX]) * [$box getDY]}]
  }
  puts [format "top: utilization %.1f %% of the core outside the slices" [expr {100 * $used / $free}]]
  check [expr {$used / $free <= $place_density}] "top cells fill more than the placement density $place_density"

  # TOP PINS
  set spine_x0 [[$slice(u_slice0) getBBox] xMax]
  set spine_x1 [[$slice(u_slice1) getBBox] xMin]
  set segments [dict create \
    noc* [list north $spine_x0 $spine_x1] \
    clk [list north $spine_x0 $spine_x1] \
    rst_n [list north $spine_x0 $spine_x1] \
    dram* [list south $spine_x0 $spine_x1] \
    scan_east [list north $spine_x1 [expr {$spine_x1 + [um $scan_segment]}]] \
    scan* [list north [expr {$spine_x0 - [um $scan_segment]}] $spine_x0] \
    codec_rd_in* [list north [[$slice(u_slice0) getBBox] xMin] $spine_x0] \
    codec_rd_out* [list south [[$slice(u_slice2) getBBox] xMin] $spine_x0] \
    codec_wr_in* [list north $spine_x1 [[$slice(u_slice1) getBBox] xMax]] \
    codec_wr_out* [list south $spine_x1 [[$slice(u_slice3) getBBox] xMax]]]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set shape [pin_box $bterm]
    if {$shape eq ""} {
      check 0 "$name has no single pin shape"
      continue
    }
    lassign $shape layer x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set segment {}
    set key $name
    # the east column's scan chains come out east of the spine
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name - - bit] && (($bit >= 8 && $bit < 12) || $bit >= 16)} {
      set key scan_east
    }
    dict for {pattern value} $segments {
      if {[string match $pattern $key]} {
        set segment $value
        break
      }
    }
    if {$segment eq ""} {
      check 0 "$name belongs to no edge segment"
      continue
    }
    lassign $segment edge low high
    set edge_ok [expr {$edge eq "north" ? $y1 == [$die yMax] : $y0 == [$die yMin]}]
    check [expr {$edge_ok && $x >= $low && $x <= $high}] "$name at $x is outside its $edge segment $low..$high"
    check [expr {$layer in $pin_layers && [on_track $layer $x]}] "$name is off the tracks of $pin_layers ($layer at $x)"
  }

  # TOP STREAM LINE-UP
  foreach {stream inst side} {codec_rd_in u_slice0 ft_in codec_rd_out u_slice2 ft_out codec_wr_in u_slice1 ft_in codec_wr_out u_slice3 ft_out} {
    set faults 0
    foreach iterm [$slice($inst) getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match ${side}_* $pin]} continue
      set bterm [$block findBTerm [string map [list $side $stream] $pin]]
      set box [$iterm getBBox]
      set shape [pin_box $bterm]
      if {$shape eq "" || ([$box xMin] + [$box xMax]) / 2 != ([lindex $shape 1] + [lindex $shape 3]) / 2} {
        incr faults
      }
    }
    check [expr {$faults == 0}] "$faults pins of $stream are not straight above or below $inst/$side"
  }

  # TOP LAYERS AND SCAN
  set top_layer [lindex [split $signal_layers -] end]
  check [expr {$top_layer eq [dict get $plan top_top_layer]}] "top signals route to $top_layer, not [dict get $plan top_top_layer]"
  foreach mterm [[[lindex $macros 0] getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        check [expr {[[$box getTechLayer] getRoutingLevel] <= [layer_number M6]}] "slice pin [$mterm getName] reaches [[$box getTechLayer] getName]"
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach bterm [$net getBTerms] {
      set shape [pin_box $bterm]
      if {$shape ne ""} {
        check [expr {[layer_number [lindex $shape 0]] <= [layer_number $top_layer]}] "[$bterm getName] is above $top_layer"
      }
    }
  }
  trace_chains [dict get $plan top_chains]
  for {set bit [dict get $plan top_chains]} {$bit < 20} {incr bit} {
    set index [expr {($bit - 4) / 4}]
    set in_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set out_net [[$slice(u_slice$index) findITerm "scan_out\[[expr {$bit % 4}]\]"] getNet]
    check [expr {"u_slice$index" in [reached $in_net]}] "scan_in\[$bit\] does not reach u_slice$index"
    check [expr {"scan_out\[$bit\]" in [reached $out_net]}] "u_slice$index does not drive scan_out\[$bit\]"
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
