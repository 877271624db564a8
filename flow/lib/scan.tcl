proc scan_net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc scan_port_net {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan port $port_name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port_name]
    $bterm connect $net
  }
  return $net
}

# FLOP SWAP
# Every flop becomes the scan flop of the same edge, drive and threshold. The
# kit's scan flops have QN alone, so a flop with Q gets an inverter behind it.
proc scan_swap_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [scan_port_net $scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFFASR|DHL|DLL)} $master_name]} {
      error "[$inst getName] ($master_name) has no scan equivalent"
    }
    if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $master_name - edge inverted drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set data_net [[$inst findITerm D] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    set output_pin [expr {$inverted eq "N" ? "QN" : "Q"}]
    set output_net [[$inst findITerm $output_pin] getNet]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm D] connect $data_net
    [$scan_inst findITerm CLK] connect $clock_net
    [$scan_inst findITerm SE] connect $enable_net
    if {$output_net ne "NULL"} {
      if {$inverted eq "N"} {
        [$scan_inst findITerm QN] connect $output_net
      } else {
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_output_inverter]
        set inverted_net [odb::dbNet_create $block ${name}_inverted_output]
        [$scan_inst findITerm QN] connect $inverted_net
        [$inverter findITerm A] connect $inverted_net
        [$inverter findITerm Y] connect $output_net
      }
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# CHAIN STITCHING
# Flops are split by y into balanced chains, north first. Each chain runs in
# an even number of stripes, east then west, so it starts and ends near the
# west edge where its scan pins are. With pin_ends set, the scan pins stand
# together, and each chain first takes the free flop nearest its scan_in pin
# and ends on the free flop nearest its scan_out pin.
proc scan_stitch_by_location {chain_count scan_in scan_out list_file {pin_ends 0}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
  }
  set heads {}
  set tails {}
  if {$pin_ends} {
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      foreach {port ends} [list $scan_in\[$chain\] heads $scan_out\[$chain\] tails] {
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest 0
        set index 0
        foreach flop $flops {
          if {abs([lindex $flop 0] - $pin_x) + abs([lindex $flop 1] - $pin_y) <
              abs([lindex $flops $nearest 0] - $pin_x) + abs([lindex $flops $nearest 1] - $pin_y)} {
            set nearest $index
          }
          incr index
        }
        lappend $ends [lindex $flops $nearest]
        set flops [lreplace $flops $nearest $nearest]
      }
    }
  }
  set flops [lsort -integer -decreasing -index 1 $flops]
  set total [llength $flops]
  if {$total < $chain_count} {
    error "scan: $total flops for $chain_count chains"
  }

  set list_channel [open $list_file w]
  set first 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members [lrange $flops $first $last]
    set first [expr {$last + 1}]

    # serpentine order
    set height [ord::dbu_to_microns [expr {[lindex $members 0 1] - [lindex $members end 1]}]]
    set stripes [expr {max(2, 2 * round($height / 12.0))}]
    set size [llength $members]
    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      set part [lrange $members [expr {$stripe * $size / $stripes}] [expr {($stripe + 1) * $size / $stripes - 1}]]
      if {$stripe % 2 == 0} {
        lappend order {*}[lsort -integer -increasing -index 0 $part]
      } else {
        lappend order {*}[lsort -integer -decreasing -index 0 $part]
      }
    }

    if {$pin_ends} {
      set order [concat [list [lindex $heads $chain]] $order [list [lindex $tails $chain]]]
    }

    # connect scan_in, flop to flop, scan_out
    set previous_net [scan_port_net $scan_in\[$chain\]]
    foreach flop $order {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $previous_net
      set previous_net [scan_net_of [$inst findITerm QN] [$inst getName]_scan_out]
    }
    set out_port [$block findBTerm $scan_out\[$chain\]]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      scan_remove_unused $old_net
    }
    $out_port connect $previous_net

    puts $list_channel "chain $chain $scan_in\[$chain\] $scan_out\[$chain\] [llength $order]"
    foreach flop $order {
      puts $list_channel "  [[lindex $flop 2] getName]"
    }
    puts "scan: chain $chain has [llength $order] flops in $stripes stripes"
  }
  close $list_channel
}

# The RTL ties scan_out low. Once the port is moved to its chain, the cells
# that drove the tie (a buffer, the tie cell) go if nothing else uses them.
proc scan_remove_unused {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set busy 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || $other eq $net} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set busy 1
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $other
      }
    }
    if {!$busy} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        scan_remove_unused $input
      }
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
