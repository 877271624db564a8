set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
keep_scan_wire_layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $out/cts
file delete -force $reports
file mkdir $reports

# HELPERS
# Register arrival inside a slice, taken from its timing view as the midpoint
# of the earliest and latest clock tree paths at the given clock slew.
proc view_insertion {view slew} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  set templates {}
  foreach {- name index} [regexp -all -inline {lu_table_template\((\w+)\) \{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set sum 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $start]
    if {$at < 0} {
      error "$view has no $type on clk"
    }
    regexp -start $at {cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $text - template values
    set index [dict get $templates $template]
    set values [split $values ,]
    set delay [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        set delay [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        break
      }
    }
    set sum [expr {$sum + $delay}]
  }
  return [expr {$sum / 2}]
}

# Midpoint of the early and late arrival of a rising clock at a pin.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text - early late]} {
    error "no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

proc report_balance {file} {
  set channel [open $file w]
  foreach corner $::corners {
    set view $::env([dict get $::slice_view $corner])
    set mean [mean_clock_arrival clk $corner]
    puts $channel [format "%s: top registers %.1f ps" $corner $mean]
    foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
      set pin [get_pins $name/clk]
      set slew [get_property $pin slew_max]
      set arrival [clock_arrival $pin $corner]
      set inside [view_insertion $view $slew]
      puts $channel [format "  %s: pin %.1f + inside %.1f (slew %.1f) = %.1f, %+.1f against the top" \
        $name $arrival $inside $slew [expr {$arrival + $inside}] [expr {$arrival + $inside - $mean}]]
    }
  }
  close $channel
  puts [exec cat $file]
}

# Slice register arrival against the top registers' mean, averaged over the
# four slices, at one corner.
proc balance_gap {corner} {
  set view $::env([dict get $::slice_view $corner])
  set sum 0.0
  foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    set pin [get_pins $name/clk]
    set sum [expr {$sum + [clock_arrival $pin $corner] + [view_insertion $view [get_property $pin slew_max]]}]
  }
  return [expr {$sum / 4 - [mean_clock_arrival clk $corner]}]
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# PORT STAGE FENCES
# The fences have served once the port registers are placed. Left in, they
# keep every cell that is not a member out, so the leaf buffers of the port
# registers were legalized at the fence's edge, up to 60 um from sinks that
# lie within 6 um of each other, and their clock slew reached 61 ps at the
# typical corner.
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}

# SLICE CLOCK PINS
# Built as sinks with their view's insertion delay, the slices pulled the
# whole tree to a mean of 578 ps with 133 ps of skew between the top's own
# registers. They come off the net here and get a branch of their own below.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set slice_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend slice_clocks $iterm
    $iterm disconnect
  }
}

# REGISTER TREE
# Built on timing, the tree spent skew between the top's own registers, so it
# is built and evened out without looking at the data paths.
estimate_parasitics -placement
clock_tree_synthesis -no_timing -max_skew $clock_skew
repair_clock_tree -no_timing -max_skew $clock_skew -rounds 4
set register_loads {}
foreach iterm [$clock_net getITerms] {
  lappend register_loads $iterm
}

# SLICE BRANCH
# One buffer at the clk port drives a tree of the largest buffers to the four
# slice pins. It reaches them at about 225 to 245 ps at the slow corner,
# where a tree of the stock cells took 265.
set branch_root [odb::dbInst_create $block [[ord::get_db] findMaster $branch_root_buffer] clkbuf_slices]
set branch_net [odb::dbNet_create $block clk_slices]
$branch_net setSigType CLOCK
[$branch_root findITerm A] connect $clock_net
[$branch_root findITerm Y] connect $branch_net
foreach iterm $slice_clocks {
  $iterm connect $branch_net
}
place_near $branch_root [$port_box xMin] [expr {[$port_box yMin] - [um 5]}]
detailed_placement
clock_tree_synthesis -no_timing -clk_nets clk_slices -buf_list $branch_buffers

# ROOT DELAY
# Even on its fastest branch a slice's registers are clocked later than the
# top's, so the register tree's root goes behind a chain of buffers until the
# two meet at the slow corner. The chain is common to every top register, so
# its derates drop out of paths between them. It stops while the slices are
# still later than the top by less than one buffer's step, because the routed
# and extracted tree put the top's registers another 9 ps later at the slow
# corner than this estimate did (the chain of seven buffers read -11.9 ps
# here and -21 ps routed).
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set chain_master [[ord::get_db] findMaster $delay_buffer]
lassign [[[lindex $register_loads 0] getInst] getLocation] root_x root_y
set step 0.0
estimate_parasitics -placement
set gap [balance_gap slow]
puts [format "cts: slices %+.1f ps against the top registers" $gap]
for {set count 1} {$count <= $delay_chain_max} {incr count} {
  if {$gap < $step} break
  set buffer [odb::dbInst_create $block $chain_master clkbuf_delay_$count]
  set net [odb::dbNet_create $block clknet_delay_$count]
  $net setSigType CLOCK
  foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] ne $branch_root} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $clock_net
  place_near $buffer $root_x [expr {$root_y + [um 1.08] * $count}]
  estimate_parasitics -placement
  set previous $gap
  set gap [balance_gap slow]
  set step [expr {$previous - $gap}]
  puts [format "cts: %d delay buffers, slices %+.1f ps against the top registers" $count $gap]
}
detailed_placement
check_placement
global_connect

# CONSTRAINTS BEHIND THE TREE
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_balance $reports/balance.rpt
report_clock_skew > $reports/skew_before_repair.rpt
report_corner_slacks $corners
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $reports/hold_before_repair.rpt

# REPAIR
# scan_en is freed for the electrical repair, so that it gets a buffer tree,
# and for hold repair, so that the shift paths into SI are padded too.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_setup

# Hold is repaired here up to the stock cap on buffers only, and the route
# stage repairs the rest on global routes.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

estimate_parasitics -placement
repair_setup
detailed_placement
check_placement
global_connect
write_stage cts

# REPORTS
estimate_parasitics -placement
report_balance $reports/balance.rpt
report_corner_slacks $corners
report_summary $reports 10
