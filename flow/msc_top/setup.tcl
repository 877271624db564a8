set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}
set platform $::env(PLATFORM_DIR)
set out $::env(FLOW_DIR)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_SLICE_LEF)

# Floorplan and placement time the slow corner alone. The stages behind the
# tree set corners to {slow fast} before this file and read the slice's fast
# view as well; the typical timing view reads the typical corner alone.
if {![info exists corners]} {
  set corners slow
}
set corner_tag {slow SS fast FF typical TT}
set slice_view {slow TOP_SLICE_LIB fast TOP_SLICE_FAST_LIB typical TOP_SLICE_TYPICAL_LIB}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tag $corner]
  foreach vt [lmap flavour $cell_vts {string cat $flavour VT}] {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $::env([dict get $slice_view $corner])
}

# DESIGN
if {$::env(FLOW_PREVIOUS) ne ""} {
  read_db $out/$::env(FLOW_PREVIOUS).odb
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design $design_name
}

# Behind the tree the port budgets count from the mean clock arrival at the
# top's registers, which the constraints find only with this flag set.
set ::clock_tree_built [expr {$::env(FLOW_PREVIOUS) in {cts route eco}}]

# Extracted parasitics, where given, are read ahead of the constraints, as at
# sign-off, because the port budgets' reference register is chosen from the
# arrivals at hand. Chosen without them, it moved the worst setup end by 2.4 ps
# and fast-corner hold by 7 ps.
if {[info exists ::env(TOP_SPEF_DIR)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(TOP_SPEF_DIR)/[dict get $corner_tag $corner].spef
  }
}
read_sdc $::env(TOP_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# The platform leaves M8 and M9 without resistance, which stops the drop analysis of the mesh.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CELLS
# Of the clock gates only the RTL's own cell may be used. The spare flops
# are the only plain DFFHQN cells and stay LVT, so that repair's Vt swap
# does not give them the RVT twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* DFFHQN*_ASAP7_75t_R}
if {"SL" in $cell_vts} {
  lappend dont_use_cells *_ASAP7_75t_SL
}
set_dont_use $dont_use_cells
unset_dont_use ICGx2_ASAP7_75t_L
source $flow_dir/../lib/repair.tcl

# PRICE OF SPEED
# Where the settings name one, the repairs may spend that much cell area on
# each percent of the period, through a procedure in the layout hooks.
if {$repair_area_per_period ne ""} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    error "repair price: no layout hooks are given (FLOW_HOOKS)"
  }
  source $::env(FLOW_HOOKS)
  set_repair_price $repair_area_per_period
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# HELPERS
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc report_corner_slacks {corners} {
  foreach corner $corners {
    puts [format "slack %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

proc write_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
}

proc report_summary {reports path_count} {
  report_clock_skew > $reports/summary.rpt
  report_design_area >> $reports/summary.rpt
  report_cell_usage >> $reports/summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/summary.rpt
  report_checks -path_delay max -corner slow -group_path_count $path_count -fields {fanout cap slew} > $reports/setup.rpt
  report_checks -path_delay min -corner fast -group_path_count $path_count -fields {fanout cap slew} > $reports/hold.rpt
  puts [exec cat $reports/summary.rpt]
}

proc pin_shapes {inst pattern} {
  set transform [$inst getTransform]
  set shapes {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {![string match $pattern [$mterm getName]]} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $shapes
}

# SCAN WIRE LAYERS
# Where the settings name layers, the nets of the scan wire chains are kept
# on them, through a procedure in the layout hooks (FLOW_HOOKS).
proc keep_scan_wire_layers {} {
  if {$::scan_wire_layers eq ""} {
    return
  }
  if {![info exists ::env(FLOW_HOOKS)]} {
    error "scan wire layers: no layout hooks are given (FLOW_HOOKS)"
  }
  source $::env(FLOW_HOOKS)
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_wire* [$inst getName]]} {
      foreach pin {A Y} {
        dict set nets [[[$inst findITerm $pin] getNet] getName] 1
      }
    }
  }
  keep_on_layers [dict keys $nets] $::scan_wire_layers
  puts "scan wires: [dict size $nets] nets kept on $::scan_wire_layers"
}
