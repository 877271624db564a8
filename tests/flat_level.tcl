set level $::env(FLAT_LEVEL)
set database $::env(FLAT_DB)
set out $::env(FLAT_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out
set srams {fakeram7_64x256 fakeram7_64x21}   ;# data, then tag
if {[info exists ::env(CHECK_SRAMS)]} {
  set srams $::env(CHECK_SRAMS)
}
set slice_module [expr {[info exists ::env(CHECK_SLICE_MODULE)] ? $::env(CHECK_SLICE_MODULE) : "msc_slice"}]
if {![regexp {\.(\w+)\.sdc$} [file tail $::env(FLAT_SDC)] - mode]} {
  error "flat timing: no mode in the name of $::env(FLAT_SDC)"
}
# A second session of the slice in another mode records that mode's budgets
# only, on the parasitics and netlist that the first session wrote.
set budgets_only [expr {[info exists ::env(FLAT_BUDGETS_ONLY)] && $::env(FLAT_BUDGETS_ONLY) eq "1"}]

foreach name [list $database $::env(FLAT_SDC)] {
  if {![file exists $name]} {
    error "flat timing: $name is missing"
  }
}

# LIBRARIES
read_db $database
foreach vt {LVT RVT SLVT} {
  foreach family {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $srams {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {$level eq "msc_top"} {
  read_liberty $::env(FLAT_SLICE_LIB)
}

# BUDGETS
# The budgets are recorded as the constraints apply them, so that per-port
# budgets after the rebudget are read the same way as the first uniform cut.
set budgets [dict create]

proc record_budget {direction arguments} {
  set positional {}
  set late 1
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock - -reference_pin {incr index}
      -min {set late 0}
      -max - -rise - -fall - -add_delay - -clock_fall - -network_latency_included - -source_latency_included {}
      default {lappend positional $word}
    }
  }
  if {!$late} return
  if {[llength $positional] != 2} {
    error "flat timing: cannot read set_${direction}_delay $arguments"
  }
  lassign $positional delay ports
  foreach port $ports {
    dict set ::budgets [get_full_name $port] [list $direction $delay]
  }
}

foreach direction {input output} {
  rename set_${direction}_delay sdc_set_${direction}_delay
  proc set_${direction}_delay {args} [string map [list DIRECTION $direction] {
    record_budget DIRECTION $args
    sdc_set_DIRECTION_delay {*}$args
  }]
}
# CLOCKS
# Once clk reaches the registers through a tree, the clock is propagated, and
# the port budgets are taken against the mean arrival at the registers. The
# constraints measure that arrival only if the tree is declared before they
# are read.
set direct 0
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk]]] {
  if {[get_property $pin is_register_clock]} {
    incr direct
  }
}
set ::clock_tree_built [expr {$direct == 0}]
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl

# PARASITICS
# A routed level brings its extracted SPEF. Before routing the wires are
# estimated here: the slice from its placement, the top from a fresh global
# route, because its long spine links run on M5 and M7.
if {$budgets_only} {
  read_spef $out/$level.spef
} elseif {[info exists ::env(FLAT_SPEF)] && $::env(FLAT_SPEF) ne ""} {
  file copy -force $::env(FLAT_SPEF) $out/$level.spef
  read_spef $out/$level.spef
} elseif {$level eq "msc_top"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -allow_congestion
  estimate_parasitics -global_routing -spef_file $out/$level.spef
} else {
  estimate_parasitics -placement -spef_file $out/$level.spef
}

# NETLIST
# The netlist is written from the same database as the parasitics, so that
# every net name matches. Tap and filler cells have no timing view.
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict set physical [$master getName] 1
  }
}
if {!$budgets_only} {
  write_verilog -remove_cells [dict keys $physical] $out/$level.v
}

# SLICE PORTS
if {$level eq "msc_slice"} {
  set channel [open $out/budgets.$mode.csv w]
  puts $channel "port,direction,budget_ps,slice_slack_ps"
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk" || [[$block findBTerm $name] getSigType] in {POWER GROUND}} continue
    if {![dict exists $budgets $name]} {
      error "flat timing: slice port $name has no budget"
    }
    lassign [dict get $budgets $name] direction delay
    set slack [get_property $port slack_max]
    puts $channel [format "%s,%s,%.1f,%s" $name $direction $delay \
      [expr {abs($slack) > 1e6 ? "untimed" : [format %.1f $slack]}]]
  }
  close $channel
  puts "flat timing: [dict size $budgets] slice port budgets in $mode"
}

# SLICE CONTEXTS
if {$level eq "msc_top"} {
  set channel [open $out/contexts.csv w]
  puts $channel "instance,orientation,x_um,y_um"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_module} {
      set box [$inst getBBox]
      puts $channel [format "%s,%s,%.2f,%.2f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
  }
  close $channel
}
