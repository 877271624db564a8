set level $::env(GATING_LEVEL)
set corners {slow fast}
source [file join [file dirname [info script]] .. $level setup.tcl]
set block [ord::get_db_block]
set report [open $::env(GATING_REPORT) w]

# PARASITICS
# The top reads its extraction in setup.tcl, ahead of the constraints.
if {[info exists ::env(GATING_SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(GATING_SPEF)
  }
} elseif {![info exists ::env(TOP_SPEF_DIR)]} {
  estimate_parasitics -placement
}

# CLOCK SOURCES
# A clock net is gated when a clock gate lies between it and the port.
set net_kind {}
proc clock_kind {net} {
  global net_kind
  if {[dict exists $net_kind $net]} {
    return [dict get $net_kind $net]
  }
  set kind free
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      set kind gated
    } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
      set kind [clock_kind [[[$driver getInst] findITerm A] getNet]]
    }
  }
  dict set net_kind $net $kind
  return $kind
}

# The tree builder names its copies of a gate clone_N_ and the gate's name
# with every dot and bracket turned into an underscore.
set gate_copies {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match clone_* [$inst getName]]} {
    dict set gate_copies [regsub -all {\\?[].[]} [$inst getName] _] [$inst getName]
  }
}

proc gate_of {inst} {
  global gate_copies
  set name [$inst getName]
  if {[regexp {^clone_\d+_(.*)$} $name - copied] && [dict exists $gate_copies $copied]} {
    set name [dict get $gate_copies $copied]
  }
  return [regsub {\.gen_group\\?\[\d+\\?\]\.u_gate\.u_icg$} $name {}]
}

proc late_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late
  return $late
}

proc midpoint_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late
  return [expr {($early + $late) / 2}]
}

# REGISTERS
# Spare flops have their clock pins on a tie, so only registers on clk count.
set registers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  dict lappend registers [clock_kind [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]] $pin
}

# Port registers, against whose mean arrival the port budgets count.
set port_registers {}
foreach pin [concat [get_fanin -to [all_outputs] -startpoints_only -flat] \
  [get_fanout -from [delete_from_list [all_inputs] [get_ports clk]] -endpoints_only -flat]] {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash > 0} {
    dict set port_registers [string range $name 0 [expr {$slash - 1}]] 1
  }
}

# INSERTION DELAY AND SKEW
# Arrivals are the midpoint of early and late, as the port budgets take them.
puts $report "$level: insertion delay at the registers, ps (midpoint of early and late arrival)"
puts $report [format "  %-6s %-6s %6s %8s %8s %8s %8s" corner kind count min mean max skew]
foreach corner $corners {
  set all {}
  foreach kind {free gated} {
    if {![dict exists $registers $kind]} {
      continue
    }
    set times [lmap pin [dict get $registers $kind] {midpoint_arrival $pin $corner}]
    lappend all {*}$times
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report [format "  %-6s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $corner $kind [llength $times] $low \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
    if {$kind eq "free"} {
      set free_times $times
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  puts $report [format "  %-6s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $corner all [llength $all] $low $mean $high [expr {$high - $low}]]

  set widest 0.0
  set count 0
  foreach kind [dict keys $registers] {
    foreach pin [dict get $registers $kind] {
      set name [get_full_name $pin]
      if {[dict exists $port_registers [string range $name 0 [expr {[string last / $name] - 1}]]]} {
        set widest [expr {max($widest, abs([midpoint_arrival $pin $corner] - $mean))}]
        incr count
      }
    }
  }
  puts $report [format "  %-6s port registers: %d, widest gap to the mean %.1f ps" $corner $count $widest]
}

# GATING CHECKS
set gates {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lappend gates $inst
  set net [[$inst findITerm GCLK] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        lappend sram_gates [list $inst $iterm]
      } elseif {[regexp {^(BUF|INV)} [[$load getMaster] getName]] && [llength [$net getITerms]] == 2} {
        set next [[$load findITerm Y] getNet]
      }
    }
    set net $next
  }
}
if {![llength $gates]} {
  puts $report ""
  puts $report "$level: no clock gates"
  close $report
  return
}
set enables [get_pins [lmap gate $gates {string cat [$gate getName] /ENA}]]

puts $report ""
puts $report "$level: gating checks on the enables, worst slack per bank, ps"
puts $report [format "  %-44s %5s %9s %9s %9s %9s %9s" bank gates "setup SS" "hold SS" "setup FF" "hold FF" "lead SS"]
set worst {}
foreach corner $corners {
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -corner $corner -to $enables \
      -group_path_count [llength $gates] -endpoint_path_count 1] {
      set name [get_full_name [$path pin]]
      set bank [gate_of [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]]
      set slack [expr {[$path slack] * 1e12}]
      set key [list $bank $corner $side]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
  }
}
# A gate's lead is the time by which its clock pin comes before the mean
# of the registers behind it, the largest of the bank at the slow corner.
set bank_size {}
set bank_lead {}
foreach gate $gates {
  set bank [gate_of $gate]
  dict incr bank_size $bank
  set times {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        lappend pending [[$load findITerm Y] getNet]
      } else {
        lappend times [late_arrival [get_pins [$load getName]/[[$iterm getMTerm] getName]] slow]
      }
    }
  }
  set lead [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [late_arrival [get_pins [$gate getName]/CLK] slow]}]
  if {![dict exists $bank_lead $bank] || $lead > [dict get $bank_lead $bank]} {
    dict set bank_lead $bank $lead
  }
}
foreach bank [lsort [dict keys $bank_size]] {
  set cells [lmap key {{slow max} {slow min} {fast max} {fast min}} {
    expr {[dict exists $worst [list $bank {*}$key]] ? [format %.1f [dict get $worst [list $bank {*}$key]]] : "-"}
  }]
  puts $report [format "  %-44s %5d %9s %9s %9s %9s %9.1f" $bank [dict get $bank_size $bank] {*}$cells \
    [dict get $bank_lead $bank]]
}

# SRAM GATES
# The enable must settle that long before the macro's edge: its clock
# arrival and the period, less the required time at the gate.
set period [expr {[get_property [get_clocks clk] period]}]
if {[llength $sram_gates]} {
  puts $report ""
  puts $report "$level: SRAM enables at the slow corner, ps"
  puts $report [format "  %-32s %9s %12s %12s %11s %11s" SRAM slack "due before" "macro clock" "gate lead" "clock slew"]
  foreach pair $sram_gates {
    lassign $pair gate iterm
    set path [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins [$gate getName]/ENA]] 0]
    set clock_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set macro_arrival [late_arrival $clock_pin slow]
    set due [expr {$macro_arrival + $period - [$path required] * 1e12}]
    set lead [expr {$macro_arrival - [late_arrival [get_pins [$gate getName]/CLK] slow]}]
    puts $report [format "  %-32s %9.1f %12.1f %12.1f %11.1f %11.1f" [[$iterm getInst] getName] [expr {[$path slack] * 1e12}] \
      $due $macro_arrival $lead [get_property $clock_pin slew_max]]
  }
}
close $report
