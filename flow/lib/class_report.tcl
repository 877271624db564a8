set level $::env(CLASS_LEVEL)
set corners slow
source [file join [file dirname [info script]] .. $level setup.tcl]
if {[info exists ::env(CLASS_SPEF)]} {
  read_spef $::env(CLASS_SPEF)
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} elseif {![info exists ::env(TOP_SPEF_DIR)]} {
  estimate_parasitics -placement
}

# Before the tree, a bank gate leads its flops by the placement's estimate.
if {!$::clock_tree_built} {
  source [file join [file dirname [info script]] clock_gates.tcl]
  set_gating_lead [clock_gates] 70
}

# PINS BY NAME
proc macro_pins {master direction {names *}} {
  set cells [get_cells -quiet -filter "ref_name == $master" *]
  return [get_pins -quiet -of_objects $cells -filter "direction == $direction && name =~ $names"]
}

proc register_ends {pattern} {
  set ends {}
  foreach pin [all_registers -data_pins] {
    if {[regexp $pattern [get_full_name $pin]]} {
      lappend ends $pin
    }
  }
  return $ends
}

proc block_pins {instances direction {names *}} {
  set pins {}
  foreach instance $instances {
    lappend pins {*}[get_pins -quiet -filter "direction == $direction" $instance/$names]
  }
  return $pins
}

# CLASSES
# Each class is a set of start, through and end points. Its worst setup
# path, the count of failing ends and the path's first and last pins are
# reported.
set classes {}
if {[string match msc_slice* $level]} {
  set tag_out [macro_pins [lindex $sram_masters 1] output]
  set data_out [macro_pins [lindex $sram_masters 0] output]
  lappend classes "T stage: tag read to compare and hit" {} $tag_out [register_ends {^u_(lookup|rdsel)}]
  lappend classes "T stage: data select" {} $data_out [register_ends {^u_rdsel}]
  lappend classes "group tag read into the miss entries" {} $tag_out [register_ends {^u_miss}]
  lappend classes "SRAM enables and addresses from D" {} {} [concat \
    [macro_pins [lindex $sram_masters 0] input {[acw]*_in*}] [macro_pins [lindex $sram_masters 1] input {[acw]*_in*}] \
    [get_pins -quiet -hierarchical {gen_sub*u_gate.u_icg/ENA}]]
  lappend classes "input ports" [delete_from_list [all_inputs] [get_ports clk]] {} {}
  lappend classes "output ports" {} {} [all_outputs]
} else {
  set far {u_slice2 u_slice3}
  set near {u_slice0 u_slice1}
  lappend classes "NoC links to slices 2 and 3" {} {} [block_pins $far input noc*]
  lappend classes "NoC links from slices 2 and 3" {} [block_pins $far output noc*] {}
  lappend classes "DRAM links to slices 0 and 1" {} {} [block_pins $near input dram*]
  lappend classes "DRAM links from slices 0 and 1" {} [block_pins $near output dram*] {}
  lappend classes "scan wires to slices 2 and 3" [get_ports scan_in*] {} [block_pins $far input scan_in*]
  lappend classes "scan wires from slices 2 and 3" {} [block_pins $far output scan_out*] [get_ports scan_out*]
  lappend classes "all paths" {} {} {}
}

set report [open $::env(CLASS_REPORT) w]
puts $report [format "%-42s %9s %7s  %s" class "slack ps" failing "worst path"]
foreach {name from through to} $classes {
  set arguments {}
  if {[llength $from]} {
    lappend arguments -from $from
  }
  if {[llength $through]} {
    lappend arguments -through $through
  }
  if {[llength $to]} {
    lappend arguments -to $to
  }
  set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max 0]
  set worst [lindex [find_timing_paths {*}$arguments -path_delay max] 0]
  if {$worst eq ""} {
    puts $report [format "%-42s %9s %7s  %s" $name - - "no path"]
    continue
  }
  puts $report [format "%-42s %9.1f %7d  %s -> %s" $name [get_property $worst slack] [llength $paths] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
close $report
