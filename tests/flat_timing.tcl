# Inputs come from FLAT_IN (default FLAT_OUT); one run times one mode, given by
# FLAT_SDC, at one corner, FLAT_CORNER (SS for setup, FF for hold, or both).
set out $::env(FLAT_OUT)
set in [expr {[info exists ::env(FLAT_IN)] ? $::env(FLAT_IN) : $out}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "SS"}]
if {$corner ni {SS FF}} {
  error "flat timing: corner $corner is neither SS nor FF"
}
if {![regexp {\.(\w+)\.sdc$} [file tail $::env(FLAT_SDC)] - mode]} {
  error "flat timing: no mode in the name of $::env(FLAT_SDC)"
}
file mkdir $out
set platform $::env(PLATFORM_DIR)
set srams {fakeram7_64x256 fakeram7_64x21}   ;# data, then tag
if {[info exists ::env(CHECK_SRAMS)]} {
  set srams $::env(CHECK_SRAMS)
}
set top_module [expr {[info exists ::env(CHECK_TOP_MODULE)] ? $::env(CHECK_TOP_MODULE) : "msc_top"}]

# Slice ports without a timed path: the top ties slice_id to the instance
# number, and func holds scan_en at 0 by case analysis.
set untimed_ports {slice_id[0] slice_id[1]}
if {$mode eq "func"} {
  lappend untimed_ports scan_en
}

foreach name [list msc_slice.v msc_slice.spef msc_top.v msc_top.spef budgets.$mode.csv contexts.csv] {
  if {![file exists $in/$name]} {
    error "flat timing: $in/$name is missing"
  }
}

proc read_csv {path} {
  set channel [open $path]
  set rows [lrange [split [string trim [read $channel]] \n] 1 end]
  close $channel
  return [lmap row $rows {split $row ,}]
}

# LIBRARIES AND NETLISTS
foreach vt {LVT RVT SLVT} {
  foreach family {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $srams {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $in/msc_slice.v
read_verilog $in/msc_top.v
if {![link_design -no_black_boxes $top_module]} {
  error "flat timing: the two netlists do not link"
}

# CLOCKS
# Before the top's clock tree, clk drives register clock pins itself and the
# clock stays ideal, in the slices too. With a tree, arrivals are propagated,
# and declaring the tree before the constraints are read lets them measure
# the mean arrival that the port budgets refer to.
set direct 0
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk]]] {
  if {[get_property $pin is_register_clock]} {
    incr direct
  }
}
set tree [expr {$direct == 0}]
set ::clock_tree_built $tree

# PARASITICS AND CONSTRAINTS
# As at sign-off, the parasitics are read before the constraints, so that the
# port budgets' reference register is picked on extracted clock arrivals, and
# again after them, since the timer keeps the reduced wire models that it
# built while the constraints asked for arrivals. With the constraints read
# first, the top's output ports took a register at 352.8 ps as reference at
# the fast corner, against one at 295.6 ps with the parasitics read first,
# and the hold through u_slice1/scan_out[0] read -9.5 ps instead of +62.1.
set contexts [read_csv $in/contexts.csv]
if {[llength $contexts] != 4} {
  error "flat timing: [llength $contexts] slice instances in the top, not 4"
}
proc read_parasitics {in contexts} {
  read_spef $in/msc_top.spef
  foreach context $contexts {
    read_spef -path [lindex $context 0] $in/msc_slice.spef
  }
}
read_parasitics $in $contexts
read_sdc $::env(FLAT_SDC)
read_parasitics $in $contexts
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set channel [open $out/annotation.rpt]
set annotation [split [read $channel] \n]
close $channel
if {![regexp {Found (\d+) unannotated} [lindex $annotation 0]]} {
  error "flat timing: cannot read the parasitic annotation report"
}

# Nets held constant (the scan enable tree, ties), nets without loads and the
# ideal clock carry no estimate and need none. A timed driver without parasitics fails the run,
# because it would time a wire as if it had no length.
set unannotated {}
set clock_sources [lmap source [get_property [get_clocks clk] sources] {get_full_name $source}]
foreach line [lrange $annotation 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    error "flat timing: unannotated driver $name is neither a pin nor a port"
  }
  if {$name in $clock_sources || (abs([get_property $object slack_max]) > 1e6 &&
      abs([get_property $object slack_min]) > 1e6)} continue
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $object] -filter "direction == input"]
  if {[llength $loads]} {
    lappend unannotated $name
  }
}

if {$tree} {
  set_propagated_clock [all_clocks]
}
set period [get_property [get_clocks clk] period]
report_wns
report_tns

# SLICE CLOCK REFERENCE
# The slice's budgets count from the mean clock arrival at its own registers
# (midway between early and late, as its constraints measure it), so the time
# used outside each pin counts from that mean in the instance's own context.
# Before the top's tree the clock is ideal and the reference is 0.
set reference [dict create]
foreach context $contexts {
  set inst [lindex $context 0]
  set sum 0.0
  set count 0
  if {$tree} {
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
      if {![string match $inst/* [get_full_name $pin]]} continue
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {abs($early) > 1e6 || abs($late) > 1e6} continue
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
    if {$count == 0} {
      error "flat timing: no clocked register found inside $inst"
    }
    dict set reference $inst [expr {$sum / $count}]
  } else {
    dict set reference $inst 0.0
  }
  puts [format "%s: mean register clock arrival %.1f ps over %d registers" $inst [dict get $reference $inst] $count]
}
# The setup uncertainty comes from the common constraints beside the SDC.
set common [file join [file dirname $::env(FLAT_SDC)] msc_common.sdc]
set channel [open $common]
set text [read $channel]
close $channel
if {![regexp {set_clock_uncertainty -setup ([0-9.]+)} $text - uncertainty]} {
  error "flat timing: no setup uncertainty in $common"
}
# PORT TABLE
# Each mode has its own slice budgets, and the slice keeps the rest of the
# mode's period.
set budgets [read_csv $in/budgets.$mode.csv]
set channel [open $out/flat_ports.csv w]
puts $channel "instance,orientation,port,direction,budget_outside_ps,budget_inside_ps,outside_used_ps,slice_slack_ps,flat_slack_ps,flat_hold_slack_ps"
set worst [dict create]
set worst_hold {}
set group_hold [dict create]
set negative 0
set negative_hold 0
set missing {}
set pins 0
foreach context $contexts {
  lassign $context inst orientation
  foreach budget $budgets {
    lassign $budget port direction outside slice_slack
    set pin [get_pins -quiet $inst/$port]
    if {$pin eq ""} {
      lappend missing $inst/$port
      continue
    }
    incr pins
    set slack [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {abs($slack) > 1e6 && abs($hold) > 1e6} {
      if {$port ni $untimed_ports} {
        lappend missing $inst/$port
      }
      puts $channel [format "%s,%s,%s,%s,%.1f,%.1f,,%s,untimed,untimed" $inst $orientation $port $direction \
        $outside [expr {$period - $outside}] $slice_slack]
      continue
    }
    if {abs($hold) > 1e6} {
      set hold_text untimed
    } else {
      set hold_text [format %.1f $hold]
      if {$hold < 0} {
        incr negative_hold
      }
      if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
        set worst_hold [list $hold $inst/$port]
      }
      set key [list $inst [regsub {\[\d+\]$} $port {}]]
      if {![dict exists $group_hold $key] || $hold < [dict get $group_hold $key]} {
        dict set group_hold $key $hold
      }
    }
    if {abs($slack) > 1e6} {
      puts $channel [format "%s,%s,%s,%s,%.1f,%.1f,,%s,untimed,%s" $inst $orientation $port $direction \
        $outside [expr {$period - $outside}] $slice_slack $hold_text]
      continue
    }

    # Time spent outside the slice, counted as the slice's constraints count
    # its budget: for an input, the arrival at the pin after the slice's mean
    # register clock; for an output, what the flat required time at the pin
    # leaves of the cycle that starts at that mean, less the uncertainty.
    set mean [dict get $reference $inst]
    if {$direction eq "input"} {
      set used [expr {[get_property $pin arrival_max] - $mean}]
    } else {
      set used [expr {$mean + $period - $uncertainty - [get_property $pin required_max]}]
    }
    puts $channel [format "%s,%s,%s,%s,%.1f,%.1f,%.1f,%s,%.1f,%s" $inst $orientation $port $direction \
      $outside [expr {$period - $outside}] $used $slice_slack $slack $hold_text]
    if {$slack < 0} {
      incr negative
    }
    set group [regsub {\[\d+\]$} $port {}]
    set key [list $inst $group]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $port $used]
    }
  }
}
close $channel

# SUMMARY
# The worst pin of every port group in every context.
set channel [open $out/flat_summary.csv w]
puts $channel "instance,group,worst_port,outside_used_ps,flat_slack_ps,flat_hold_slack_ps"
set overall {}
dict for {key value} $worst {
  lassign $key inst group
  lassign $value slack port used
  set hold [expr {[dict exists $group_hold $key] ? [format %.1f [dict get $group_hold $key]] : "untimed"}]
  puts $channel [format "%s,%s,%s,%.1f,%.1f,%s" $inst $group $port $used $slack $hold]
  if {$overall eq "" || $slack < [lindex $overall 0]} {
    set overall [list $slack $inst/$port]
  }
}
close $channel

# PORT REGISTER CLOCKS
# For every link pin, the clock arrival at the registers that launch into it
# and capture from it, on both sides of the slice boundary.
set channel [open $out/port_clocks.csv w]
puts $channel "instance,port,launch_ps,capture_ps,skew_ps"
if {$tree} {
  foreach context $contexts {
    set inst [lindex $context 0]
    foreach budget $budgets {
      set port [lindex $budget 0]
      if {$port in $untimed_ports} continue
      set pin [get_pins $inst/$port]
      set launch {}
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
          lappend launch [get_property $start arrival_max_rise]
        }
      }
      set capture {}
      foreach end [get_fanout -from $pin -endpoints_only -flat] {
        set clock_pin [get_pins -quiet [get_property [get_property $end instance] full_name]/CLK]
        if {$clock_pin ne ""} {
          lappend capture [get_property $clock_pin arrival_max_rise]
        }
      }
      if {[llength $launch] && [llength $capture]} {
        set early [tcl::mathfunc::min {*}$launch]
        set late [tcl::mathfunc::max {*}$capture]
        puts $channel [format "%s,%s,%.1f,%.1f,%.1f" $inst $port $early $late [expr {$late - $early}]]
      }
    }
  }
} else {
  puts $channel "no clock tree"
}
close $channel

# SCAN ENABLE TREE
# In shift scan_en is data, and its latest arrival at a scan flop's SE pin and
# the worst slew there describe the tree of both levels.
set enable_text ""
if {$mode eq "shift"} {
  set channel [open $out/scan_enable.csv w]
  puts $channel "level,pins,latest_pin,latest_arrival_ps,latest_slack_ps,worst_slack_ps,max_slew_ps"
  set enable_pins [get_fanout -from [get_ports scan_en] -endpoints_only -flat]
  set levels [dict create]
  foreach pin $enable_pins {
    set name [get_full_name $pin]
    if {![string match */SE $name]} continue
    set slack [get_property $pin slack_max]
    if {abs($slack) > 1e6} {
      puts "FLAT FAIL: $mode $corner: scan_en is not timed to $name"
      exit 1
    }
    set level [expr {[regexp {^(u_slice\d)/} $name - inst] ? $inst : "msc_top"}]
    set arrival [get_property $pin arrival_max]
    set slew [get_property $pin slew_max]
    if {![dict exists $levels $level]} {
      dict set levels $level [list 0 $name $arrival $slack $slack $slew]
    }
    lassign [dict get $levels $level] count latest_pin latest worst_latest worst slew_max
    incr count
    if {$arrival > $latest} {
      set latest_pin $name
      set latest $arrival
      set worst_latest $slack
    }
    dict set levels $level [list $count $latest_pin $latest $worst_latest \
      [expr {min($worst, $slack)}] [expr {max($slew_max, $slew)}]]
  }
  if {[dict size $levels] != 5} {
    puts "FLAT FAIL: $mode $corner: scan_en reaches scan flops in [dict size $levels] of the 5 levels"
    exit 1
  }
  set enable_worst {}
  dict for {level value} $levels {
    lassign $value count latest_pin latest worst_latest worst slew_max
    puts $channel [format "%s,%d,%s,%.1f,%.1f,%.1f,%.1f" $level $count $latest_pin $latest $worst_latest $worst $slew_max]
    if {$enable_worst eq "" || $latest > [lindex $enable_worst 0]} {
      set enable_worst [list $latest $latest_pin $worst_latest]
    }
    set enable_slew [expr {[info exists enable_slew] ? max($enable_slew, $slew_max) : $slew_max}]
  }
  close $channel
  set enable_text [format ", scan_en latest at %.1f ps at %s (slack %.1f ps), worst SE slew %.1f ps" \
    {*}$enable_worst $enable_slew]
}

# NOT A SCAN PATH
# In func the worst setup paths are scan paths, so the worst one that is not
# is reported beside it.
set path_text ""
if {$mode eq "func" && $corner ne "FF"} {
  source [file join [file dirname [info script]] scan_paths.tcl]
  lassign [worst_setup_paths 5000] path_any path_functional
  set path_text [format ", worst path that is not a scan path %.1f ps from %s to %s" {*}$path_functional]
  set channel [open $out/worst_paths.csv w]
  puts $channel "kind,slack_ps,startpoint,endpoint"
  puts $channel [format "any,%.1f,%s,%s" {*}$path_any]
  puts $channel [format "not_scan,%.1f,%s,%s" {*}$path_functional]
  close $channel
}

# RESULT
if {$worst_hold eq ""} {
  puts "FLAT FAIL: $mode $corner: no slice pin has a timed hold path"
  exit 1
}
set text [format "%s %s: %d slice pins in %d contexts, worst setup slack %.1f ps at %s, worst hold slack %.1f ps at %s" \
  $mode $corner $pins [llength $contexts] {*}$overall {*}$worst_hold]
append text $enable_text $path_text
if {[llength $unannotated]} {
  puts "FLAT FAIL: $mode $corner: [llength $unannotated] timed nets have no parasitics, for example [lrange $unannotated 0 4]"
  exit 1
}
if {[llength $missing]} {
  puts "FLAT FAIL: $mode $corner: [llength $missing] slice pins cannot be timed, for example [lrange $missing 0 4]"
  exit 1
}
if {$negative || $negative_hold} {
  puts "FLAT FAIL: $negative pins with negative setup slack and $negative_hold with negative hold slack; $text"
  exit 1
}
puts "FLAT PASS: $text"
